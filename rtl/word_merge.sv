module word_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         event_valid,
  input  logic         word_start,
  input  logic         word_end,
  input  logic [7:0]   address,
  input  logic         entry_valid,
  input  logic [2:0]   entry_position,
  input  logic [19:0]  entry,
  input  logic         diagonal_valid,
  input  logic [2:0]   diagonal_position,
  input  logic [19:0]  diagonal,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [119:0] write_data
);

  always_ff @(posedge clk) begin
    if (event_valid) begin
      for (int position = 0; position < 6; position++) begin
        if (entry_valid & (entry_position == 3'(position))) begin
          write_data[20 * position +: 20] <= entry;
        end else if (diagonal_valid & (diagonal_position == 3'(position))) begin
          write_data[20 * position +: 20] <= diagonal;
        end else if (word_start) begin
          write_data[20 * position +: 20] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= event_valid & word_end;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      write_address <= address;
    end
  end

endmodule
