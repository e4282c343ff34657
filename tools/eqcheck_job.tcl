# eqcheck job for the placed netlist

# Take the top, thread count and Liberty files
lassign $argv top threads
set liberty [lrange $argv 2 end]

# Name the designs, the libraries and the clocks
puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap file $liberty {string cat ' $file '}] {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['clk_det', 'clk_cfg'\]"

# The two clocks are asynchronous, so the pulse rule cannot hold between them,
# and crossings are left to the sign-off crossing check.
puts "control_rule: off"

# Hold scan shift off and guide the search by the synthesis stages
puts "constants: {scan_en: 0}"
puts "hints: \['in/stages'\]"
puts "threads: $threads"
puts "budget_wall_s: 1800"
