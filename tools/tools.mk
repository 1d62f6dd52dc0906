THREADS := 4
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# synthesis
SYNTH := gatesyn
SYNTH_OPTS := tools/synth.tcl
SYNTH_INPUTS := tools/synth.tcl tools/libraries.tcl
SYNTH_EXCERPT := grep -E '^(ERROR|Warning|Note: \[(FLOW-04[0-6]|FLOW-05[01]|PROOF-001)\])'

# place and route, with OpenROAD's command line and Tcl
PNR := laypnr
PNR_OPTS := -no_splash -exit -threads $(THREADS)
PNR_EXPORT := tools/export.tcl

# simulation
SIM := tools/sim.sh
SIM_OPTS := --threads $(THREADS)
SIM_INCLUDE := -I
SIM_TIMESCALE := --timescale
SIM_LIBRARIES := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# equivalence, by a runner that writes the reference and the job from the template
EQUIV := eqcheck
EQUIV_RUNNER := tclsh tools/equiv.tcl
# the checker's exit status for a difference found, as against a refusal (3 to 5) or no answer (2)
EQUIV_DIFFERENT_EXIT := 1
EQUIV_NO_ANSWER_EXIT := 2
EQUIV_INPUTS := tools/equiv.tcl tools/equiv.job.in tools/libraries.tcl
EQUIV_OPTS := -synth $(SYNTH) -equiv $(EQUIV) -template tools/equiv.job.in -threads $(THREADS) -wall_s 1200 \
    -ignored_cells "TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL"
