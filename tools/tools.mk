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
PNR_ALLOW :=
PNR_RUN = $(PNR) -exit -threads $(THREADS) --no-guess $(if $(PNR_ALLOW),--allow $(PNR_ALLOW)) \
	--run-record $(LOG_DIR)/$(1).json tools/pnr_stage.tcl

# Scan flops are swapped in at the floorplan but stitched only after global placement, so their
# scan pins are timed from the placement on.
PNR_CHECKS_floorplan := power_grid clocked
PNR_CHECKS_place := placement power_grid timed clocked
PNR_CHECKS_cts := placement power_grid timed clocked
PNR_CHECKS_route := placement power_grid routed timed clocked
PNR_CHECKS_finish := placement power_grid routed timed clocked
PNR_CHECKS_views := timed clocked

# SIMULATION
SIM := poppy
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)

# EQUIVALENCE
EQCHECK := eqcheck
EQUIV_JOB := tools/eqcheck_job.yaml
EQUIV_RUN = $(EQCHECK) --config job.yaml
