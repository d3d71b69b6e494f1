# the limits ask for no crosstalk repair, which would buffer resets, SRAM inputs and wires over the SRAMs
set_signoff_parts -noise_cures 0
