# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Reference of the RTL for the equivalence check: $(call SYNTH_REFERENCE,out.v,findings)
SYNTH_REFERENCE = $(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_SLOW)) -G REDUCE_LANES=$(REDUCE_LANES) \
	--remove-port scan_out --findings $(2) -o $(1) $(RTL)

# PLACE AND ROUTE
# Each stage runs its flow script through tools/pnr_stage.tcl, which names the checks by which
# the stage ends. Under --no-guess a constraint that matches nothing and an unconstrained
# endpoint stop the run.
PNR := laypnr

# Messages that --no-guess would stop on, each read and judged harmless:
# STA-1140 the memories' Liberty is read for both corners; STA-1122 the kit's FF RVT library has
# no A to Y arcs on its XOR and XNOR cells; STA-1556 the timing check at the end of a stage with
# two corners loaded; DRT-9890 the technology LEF's density rules, which the router does not read.
PNR_ALLOW := STA-1140 STA-1122 STA-1556 DRT-9890

# The hand-off views drop the layout's constraints on purpose (STA-3451), and the timing model
# leaves out the crossing bounds (LPN-0006).
PNR_ALLOW_views := STA-3451 LPN-0006
PNR_ALLOW_finish := STA-3451

# The repair round on extracted wires counts antenna faults, and the kit's LEF states no antenna
# rules (ANT-9700); route.tcl checks for rules before it repairs antennas itself.
PNR_ALLOW_route := ANT-9700

# The integration top drives only a few of the block's inputs from its registers and leaves the
# rest open (STA-9702), the routed netlist holds fill and tap cells, which have no timing view
# (ORD-2011), and the top is not laid out, so the nets that cross the block's edge are annotated
# only inside it (STA-3192, STA-3366); the check itself holds the annotation to that. The clock
# nets are then given whole from the block's port nets, replacing those parts (STA-3387).
PNR_ALLOW_integration := STA-9702 ORD-2011 STA-3192 STA-3366 STA-3387

pnr_comma := ,
pnr_space := $(subst ,, )
PNR_RUN = $(PNR) -exit -threads $(PNR_THREADS) --no-guess \
	--allow $(subst $(pnr_space),$(pnr_comma),$(strip $(PNR_ALLOW) $(PNR_ALLOW_$(2)))) \
	--run-record $(LOG_DIR)/$(1).json tools/pnr_stage.tcl

# Scan flops are swapped in at the floorplan but stitched only after global placement, so their
# scan pins are timed from the placement on.
PNR_CHECKS_floorplan := power_grid clocked
PNR_CHECKS_place := placement power_grid timed clocked
PNR_CHECKS_cts := placement power_grid timed clocked
PNR_CHECKS_route := placement power_grid routed timed clocked
PNR_CHECKS_finish := placement power_grid routed timed clocked
PNR_CHECKS_views := timed clocked
PNR_CHECKS_eco := placement power_grid routed timed clocked

# SIMULATION
SIM := poppy
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)

# Own checks: $(call SIM_CHECK_RUN,TOP) runs a testbench of checks/ from an unknown start. A netlist
# runs on the kit's cell models without their timing blocks.
SIM_CHECK_RUN = $(SIM_RUN) --top $(1) --seed 1
SIM_NETLIST_OPTIONS := -nospecify

# EQUIVALENCE
EQCHECK := eqcheck
EQUIV_JOB := tools/eqcheck_job.yaml
EQUIV_RUN = $(EQCHECK) --config job.yaml

# The verdict line of a run's log, and a test that passes only on a verdict of not equivalent (exit 1):
# $(call EQUIV_VERDICT,LOG), $(call EQUIV_DIFFERS,EXIT STATUS,LOG)
EQUIV_VERDICT = grep -h "Verdict" $(1) | tail -n 1
EQUIV_DIFFERS = test $(1) -eq 1 && grep -q "Verdict: .*(exit 1)" $(2)
