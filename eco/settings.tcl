# ECO revision of bikaner_idx, read after the top's own settings

# The query and result budgets of the ECO revision are in its SDC.
set mode_sdc constraints/bikaner_idx_eco.func.sdc

# base layout that the ECO starts from, and the base's copy of the register
# file's view
set eco_base build/bikaner_idx/18_final.odb
set reorder_lef build/bikaner_idx/lef/fakeregfile_128x64.lef

# fetch bus on the south edge, over the same stretch and in the same order
set fetch_side bottom

# Port buffers go into the two rows next to their pins. Setup repair keeps the
# base's margin of 20 ps.
set eco_port_buffer_rows 2
set eco_setup_margin 20

# The routed hold repair's buffers land on the fetch response nets from the
# south edge, which are long. The two weakest delay cells broke the slew limit
# at SS there (0.44 to 0.56 ns against 0.32), also when added in the FF
# session, which cannot see SS slews, so they are barred, and the new cells are
# sized for slew and capacitance.
set eco_hold_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
set eco_size_new_cells 1
