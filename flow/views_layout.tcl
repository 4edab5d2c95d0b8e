read_db $::env(VIEWS_INPUT)
set work $::env(VIEWS_WORK)

# abstract
# every layer that the block uses is blocked over the whole die, so the top
# routes only to the pins
write_abstract_lef -bloat_occupied_layers $work/txpm_abstract.lef

# netlists
write_verilog $work/txpm.v
write_verilog -include_pwr_gnd $work/txpm_pg.v
