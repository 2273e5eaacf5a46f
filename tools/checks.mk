# Tool calls of the own checks, kept out of tools.mk, whose hash every layout stage records.

# $(call timing_step,script,log): parasitics, timing sessions and layout figures, in the
# layout tool, which links a netlist from Liberty alone for timing
timing_step = $(LAYPNR) -no_splash -no_init -threads $(NUM_THREADS) -exit $1 > $2 2>&1

# $(call bench_sim_step,file list,top,log,plusargs): the testbench in four states from X,
# exit 1 on $error
bench_sim_step = $(POPPY) sim -f $1 --top $2 --threads $(NUM_THREADS) $4 > $3 2>&1
