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
