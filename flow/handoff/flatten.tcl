yosys -import

# The kit's cells and SRAMs stay cells, known by their pins alone. The top's
# netlist takes the partition's module under each of its instances, and the
# partition's cells keep their names behind the instance's name and a slash.
foreach file $::env(LIBERTY) {
  read_liberty -lib $file
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
hierarchy -check -top $::env(DESIGN)
flatten -noscopeinfo -separator /
tee -o $::env(STAGE_DIR)/cells.txt stat
write_verilog -noattr -noexpr $::env(FLAT)
