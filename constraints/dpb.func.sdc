# Converter bank, functional mode at 130 MHz, the specification's core clock
# The constraints themselves are in the body that both speed grades share.

# core clock: period and setup uncertainty (3% of the period), in ns
set core_period 7.692
set core_setup_uncertainty 0.231

source constraints/dpb_func_body.sdc
