# Miter of a module and its mutant

# Read one copy, flatten it and stash it under its name
proc load_copy {file name} {
  yosys read_verilog $file {*}$::env(MITER_FILES)
  yosys hierarchy -top $::env(MITER_TOP)
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys rename $::env(MITER_TOP) $name
  yosys design -stash $name
}

load_copy $::env(MITER_GOLD) gold
load_copy $::env(MITER_GATE) gate
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# Expose the registers that both copies have, except those in MITER_SKIP
# As outputs of the miter they become assertions, and k-induction assumes
# them in the steps before the one it proves.
if {$::env(MITER_STATE)} {
  set selection {}
  foreach side {gold gate} {
    lappend selection $side/w:*
    foreach register $::env(MITER_SKIP) {
      lappend selection $side/w:$register %d
    }
  }
  yosys expose -dff -shared {*}$selection
}

# Start both copies from zeros, as sign-off's own proofs do
yosys setundef -zero -init gold gate
yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter

# Tie the inputs in MITER_TIE, for example core_reset=1'b0
foreach tie $::env(MITER_TIE) {
  lassign [split $tie =] port value
  yosys delete -port miter/in_$port
  yosys cd miter
  yosys connect -set in_$port $value
  yosys cd
}
yosys opt_clean
yosys stat
yosys write_rtlil $::env(MITER_OUT)
