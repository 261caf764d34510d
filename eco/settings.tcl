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
