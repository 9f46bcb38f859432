yosys -import

set lib_files $::env(POWER_LIB_FILES)
set out_file $::env(POWER_CELL_MODELS)
if {[llength $lib_files] == 0} {
  error "cell_models: no Liberty files given"
}

# liberty cells
set lib_cells {}
foreach lib $lib_files {
  if {![file readable $lib]} {
    error "cell_models: cannot read $lib"
  }
  foreach {match cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [exec zcat -f $lib]] {
    lappend lib_cells $cell
  }
  read_liberty -ignore_miss_func $lib
}

# the integrated clock gates have no function that read_liberty can take
set gates [lsearch -all -inline -regexp $lib_cells {^ICG}]
if {[lsearch -exact $gates ICGx1_ASAP7_75t_R] < 0} {
  error "cell_models: ICGx1_ASAP7_75t_R is not in the Liberty files"
}

opt_clean
write_verilog -noattr $out_file

set models [open $out_file a]
foreach gate $gates {
  puts $models "
module $gate (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule"
}
close $models

# every liberty cell must now have a model
set written [regexp -all -inline -line {^module\s+([A-Za-z0-9_]+)} [exec cat $out_file]]
set names {}
foreach {match name} $written {
  dict set names $name 1
}
set missing {}
foreach cell $lib_cells {
  if {![dict exists $names $cell]} {
    lappend missing $cell
  }
}
if {[llength $missing] > 0} {
  error "cell_models: no model for [llength $missing] cells: [lrange $missing 0 9]"
}
puts "cell_models: [dict size $names] models from [llength $lib_files] Liberty files in $out_file"
