# ============================================================================
# exception_bank_reset_pin.sed : bank 0 reset straight from the rst_n pin
# ============================================================================

# Bank 0 takes the core reset pin in place of the registered synchronizer
# output, so the release of rst_n reaches its flops without retiming.
# Applied to a copy of the top's RTL, first bank only.
0,/\.rst_n        (core_rst_n),/s//.rst_n        (rst_n),/
