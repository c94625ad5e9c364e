# EQUIVALENCE
# The netlist of the last flow stage is proved equal to the RTL in functional
# mode: scan_en is held low and the scan outputs are taken off both sides.
# The checker refuses paths through a link, so it runs in the real build
# folder with its inputs one folder below.
EQUIV_ROOT := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..)
EQUIV_EXE ?= eqcheck
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= 4
# A sed script that damages the netlist, to see the proof fail once
EQUIV_DAMAGE ?=
EQUIV_LIBS = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# $(call prove_equal,TOP,FILE_LIST,DATABASE,FOLDER,CLOCKS)
prove_equal = rm -rf $(4) && mkdir -p $(4)/in && \
  cd $(EQUIV_ROOT) && \
  NETLIST_DB=$(3) NETLIST_OUT=$(4)/in/layout.v $(OPENROAD_EXE) -exit scripts/write_netlist.tcl > $(4)/write_netlist.log 2>&1 && \
  python3 scripts/drop_ports.py $(4)/in/layout.v $(4)/in/net.v scan_out && \
  $(if $(EQUIV_DAMAGE),sed -i '$(EQUIV_DAMAGE)' $(4)/in/net.v &&) \
  $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(4)/in/findings.txt -o $(4)/in/ref.v $$(grep -v '^ *\#' $(2)) > $(4)/ref.log 2>&1 && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: $(1)"; \
    echo "verilog_design2_top: $(1)"; \
    echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(5)]"; \
    echo "constants: {scan_en: 0}"; \
    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
    echo "threads: $(EQUIV_THREADS)"; } > $(4)/job.yaml && \
  cd $(4) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; \
  status=$$?; tail -n 1 $(4)/equivalence.log; exit $$status

comma := ,

# INSTALLED TOOLS
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_EXE) $(OPENROAD_EXE) $(EQUIV_EXE) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done
