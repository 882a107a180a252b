# ============================================================================
# xcheck_pready_no_reset.sed : pready flop of the top that never resets
# ============================================================================

# The flop's D pin takes its own QN, so it toggles from X and never loads
# the reset value. Applied to a copy of the top's netlist.
/u_apb\.pready\$_DFF/{
N
N
N
s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/
}
