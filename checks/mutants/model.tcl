# Miter of the RTL and one mutated copy, written as an AIGER model for ABC
yosys -import

set here [file dirname [file normalize [info script]]]
set rtl [file join $here .. .. rtl]

# Units under proof
switch $::env(PSET_SETUP) {
  score {
    set files {pset_pkg pset_clock_gate pset_lane_score pset_lane_select}
    set tops {pset_lane_score pset_lane_select pset_lane_score_mutant}
  }
  handshake {
    set files {pset_pkg pset_clock_gate pset_sync pset_reset_sync pset_ahb_slave pset_cdc_handshake pset_config}
    set tops {pset_reset_sync pset_ahb_slave pset_cdc_handshake pset_cdc_handshake_mutant pset_config}
  }
  default {
    error "no setup named $::env(PSET_SETUP)"
  }
}
set miter $::env(PSET_SETUP)_miter

set sources {}
foreach name $files {
  lappend sources [file join $rtl $name.sv]
}
lappend sources $::env(PSET_MUTANT)
set top_options {}
foreach name $tops {
  lappend top_options --top $name
}

read_verilog [file join $here gate_cell.v]
read_slang --threads 1 {*}$sources {*}$top_options

set defines {}
if {[info exists ::env(PSET_DEFINES)]} {
  foreach name $::env(PSET_DEFINES) {
    lappend defines -D$name
  }
}
read_verilog -sv -formal {*}$defines [file join $here $miter.sv]

# Zero start
prep -top $miter
setundef -zero -init
hierarchy -smtcheck

# Clocks, latches and asynchronous resets as logic on the solver's own step,
# the same preparation as SymbiYosys with multiclock on
scc -select
simplemap
select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check -assert
setundef -undriven -anyseq
opt -fast

# AIGER model, with the assertion as its one bad-state output
delete {*/t:$print}
hierarchy -simcheck
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset $::env(PSET_OUT)
