# Router settings of the top that only laypnr knows, sourced by flow/open_top.tcl

# The repair otherwise buffers every net into or past a partition for
# crosstalk, which neither the constraints nor sign-off ask for: at the top
# that was 3,300 buffers and overflow in the channels.
set_signoff_parts -noise_cures 0
