# Timing view of the read-back case

read_liberty $::env(VIEWS_CELL_LIB)
read_verilog tests/cases/views/block.v
link_design view_block
read_sdc tests/cases/views/block.sdc
read_spef tests/cases/views/block.spef
write_timing_model -library_name view_block_slow -cell_name view_block $::env(VIEWS_LIB)
puts "make_model: wrote $::env(VIEWS_LIB)"
