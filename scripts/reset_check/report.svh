  localparam int unsigned REPORT_LIMIT = 8;

  int unsigned errors = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("error at %0.3f ns: %s", $realtime, message);
    end
  endfunction
