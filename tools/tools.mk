SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# a constraint that synthesis could not apply or that matched nothing
SYNTH_LOG_FAILS := --pattern 'SDC-00[0-9]'

# place and route: OpenROAD's command line
PNR_RUN = $(PNR) -exit -no_init -threads $(NUM_THREADS)

# simulation
SIM_RUN = $(SIM) sim

# equivalence
EQUIV_JOB := tools/eqcheck/job.py
EQUIV_RUN = $(EQUIV) --config
