# Tool calls of the own checks, kept out of tools.mk, whose hash every layout stage records.

# $(call timing_step,script,log): parasitics, timing sessions and layout figures, in the
# layout tool, which links a netlist from Liberty alone for timing
timing_step = $(LAYPNR) -no_splash -no_init -threads $(NUM_THREADS) -exit $1 > $2 2>&1

# $(call bench_sim_step,file list,top,log,plusargs,start,design): the testbench, exit 1 on
# $error. With a start (ones, or randomN for seed N) the design and all below it run in two
# states from that start, else everything runs in four states from X.
bench_sim_step = $(POPPY) sim -f $1 --top $2 --threads $(NUM_THREADS) $(call two_state,$5,$6) $4 > $3 2>&1
two_state = $(if $1,--two-state=$(if $(filter ones,$1),1,random:$(patsubst random%,%,$1)) --two-state-module $2)
