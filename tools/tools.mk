GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

SYNTH_EFFORT ?= medium

# Layout options beyond OpenROAD's own commands, read by flow/common.tcl.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call synth_step,log folder)
synth_step = $(GATESYN) --run-record $1/synth.run.json tools/synth.tcl > $1/synth.log 2>&1

# $(call layout_step,script,log)
layout_step = $(LAYPNR) -no_splash -no_init -threads $(NUM_THREADS) -exit $1 > $2 2>&1

# $(call picture_step,script,log)
picture_step = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -no_init -threads $(NUM_THREADS) -exit $1 > $2 2>&1

# $(call reset_sim_step,files,top,log): four-state simulation, exit 1 on $error
reset_sim_step = $(POPPY) sim $1 --top $2 > $3 2>&1

# $(call scan_sim_step,file list,top,log): four-state from X, cell timing off
scan_sim_step = $(POPPY) sim -f $1 --top $2 -nospecify --threads $(NUM_THREADS) > $3 2>&1
