# Converter bank, functional mode at 160 MHz, the 160 MHz speed grade
# The constraints themselves are in the body that both speed grades share.

# core clock: period and setup uncertainty (3% of the period), in ns
set core_period 6.25
set core_setup_uncertainty 0.1875

source constraints/dpb_func_body.sdc
