# Settings of the layout program for the top's stages after placement, sourced
# by flow/top/corners.tcl once the database is read. They are kept in the database.

# Repair otherwise cures nets that switching neighbours could disturb: resets,
# inputs of the lanes and wires over them. At the first global route of the top
# that added 19,804 buffers and overflowed the horizontal channel, and no limit
# of sign-off asks for it.
set_signoff_parts -noise_cures 0

# Hold repair otherwise keeps slack in hand at every end that already meets its
# margin. On global routes that padded the whole clk_reg to clk crossing, 2,058
# buffers for 113 ends under the 5 ps margin. The global-route stage adds these
# options to its hold repair, so that only ends under the margin are padded.
set ::routed_hold_options {-hold_missed_only}
