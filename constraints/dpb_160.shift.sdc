# Converter bank, scan shift mode at 25 MHz, with the 160 MHz core clock in functional mode
# The constraints themselves are in the body that both speed grades share.

source constraints/dpb_shift_body.sdc
