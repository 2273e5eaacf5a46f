EQCHECK_WALL ?= 1800
EQCHECK_THREADS ?= $(NUM_THREADS)

# An AND2 gate that the copy of the netlist turns into an OR2, to see the check fail: an
# instance name, or auto for the one nearest an output (make equiv-quad EQCHECK_FAULT=auto)
EQCHECK_FAULT ?=

EQCHECK_CLOCKS_lsp_quad := pipe_max_pclk core_clk scan_clk
EQCHECK_CLOCKS_lsp_top := core_clk fabric_clk $(foreach quad,0 1 2 3,pipe$(quad)_max_pclk) scan_clk

# $(call eqcheck_step,level,build folder,RTL,black boxes)
eqcheck_step = bash tools/eqcheck.sh --top $1 --netlist $2/final.v --stages $2/synth_stages \
  --work $2/eqcheck$(if $(EQCHECK_FAULT),_fault) --clocks "$(EQCHECK_CLOCKS_$1)" --blackboxes "$4" \
  --scan-outputs scan_out --constants scan_en=0 --wall $(EQCHECK_WALL) --threads $(EQCHECK_THREADS) \
  $(if $(EQCHECK_FAULT),--fault $(EQCHECK_FAULT)) $3
