# TOOLS
SYNTH_THREADS := 4
PNR_THREADS   := 8

SYNTH := gatesyn
PNR   := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
SIM   := poppy
EQUIV := eqcheck

# SYNTHESIS
# tools/synth.tcl takes the output folder, the constraint file, the macro Liberty folder and the thread count.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# EQUIVALENCE
EQUIV_JOB_TEMPLATE := tools/eqcheck_job.yaml.in

# ECO
# Hold repair also pads endpoints that already meet the margin, which took 912 buffers for 50 misses
# on the routed layout. The ECO stage repairs the misses alone (21 buffers for the same 50).
ECO_HOLD_OPTIONS := -hold_missed_only
export ECO_HOLD_OPTIONS
