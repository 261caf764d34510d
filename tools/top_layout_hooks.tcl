# Settings of the layout program for the top's stages after placement, sourced
# by flow/top/corners.tcl once the database is read. They are kept in the database.

# Repair otherwise cures nets that switching neighbours could disturb: resets,
# inputs of the lanes and wires over them. At the first global route of the top
# that added 19,804 buffers and overflowed the horizontal channel, and no limit
# of sign-off asks for it.
set_signoff_parts -noise_cures 0
