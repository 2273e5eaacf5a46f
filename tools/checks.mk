# Tool calls of the own checks, kept out of tools.mk, whose hash every layout stage records.

# $(call timing_step,script,log): parasitics, timing sessions and layout figures, in the
# layout tool, which links a netlist from Liberty alone for timing
timing_step = $(LAYPNR) -no_splash -no_init -threads $(NUM_THREADS) -exit $1 > $2 2>&1
