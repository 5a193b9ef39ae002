source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/6_final.odb
read_sdc constraints/func.sdc

set views $build/views
file mkdir $views

# ABSTRACT
# Pins and obstructions up to TopMetal1, which carries the block's supply straps. TopMetal2 stays empty
# for the chip.
write_abstract_lef -bloat_occupied_layers $views/dmr_top.lef

# NETLIST AND CONSTRAINTS
# The netlist leaves out the fill cells, which have no logic. The constraints are those of functional
# mode, with the port budgets set against this tree's mean clock arrival.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/dmr_top.v
write_sdc $views/dmr_top.sdc

# The driving cells lose their library name, which is that of the slow corner and would fail to read
# at any other.
set file [open $views/dmr_top.sdc]
set constraints [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
set file [open $views/dmr_top.sdc w]
puts -nonewline $file $constraints
close $file

# PARASITICS
# The platform's extraction rules hold a single model, so one file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/dmr_top.spef
