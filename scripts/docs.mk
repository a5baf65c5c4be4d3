# Tables of the integration and test documents, written from the layout,
# the netlists and the constraints, and held to the gate-level runs. The
# documents include the copies in doc/generated, which make records takes
# from here.
DOCS_BUILD := $(BUILD)/docs
DOCS_GEN := $(DOCS_BUILD)/generated
DOCS_PART_DEF ?= $(PART)/final.def
DOCS_TOP_DEF ?= $(BUILD)/harq_top/final.def
DOCS_PART_NETLIST ?= $(PART)/final.v
DOCS_TOP_NETLIST ?= $(BUILD)/harq_top/final.v
DOCS_PART_CHAINS ?= $(PART)/scan/chains.txt
DOCS_TOP_CHAINS ?= $(BUILD)/harq_top/scan/chains.txt
DOCS_PART_SYNTH ?= $(PART)/synth/harq_part.v
DOCS_TOP_SYNTH ?= $(BUILD)/harq_top/synth/harq_top.v
# gate-level bench logs, one for each corner, where % stands for the corner
DOCS_CORNERS ?= SS FF
DOCS_SHIFT_LOG ?= $(BUILD)/gate/%/scan_shift.bench
DOCS_MBIST_LOG ?= $(BUILD)/gate/%/mbist.bench
DOCS_MBIST_STUCK_LOG ?= $(BUILD)/gate/%/mbist_stuck.bench
docs_logs = $(foreach corner,$(DOCS_CORNERS),$(subst %,$(corner),$(1)))
# $(call docs_log_options,OPTION,LOG): the option, the corner and its log, for every corner
docs_log_options = $(foreach corner,$(DOCS_CORNERS),$(1) $(corner) $(subst %,$(corner),$(2)))
# the layout run that the tables are written from, named in their first line
DOCS_RUN ?= layout-$(shell git rev-parse --short HEAD)

DOCS_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DOCS_SIM_MODELS := $(wildcard sim/*.v)
# The stuck-bit run of the gate-level BIST swaps in the faulty model of the
# result bank, which fails in u_part5 alone.
DOCS_STUCK_MEMORY := u_part5 fakeram7_256x32

.PHONY: docs docs-check pin-order port-budgets scan-map bist-map scan-map-check bist-map-check
docs: pin-order port-budgets scan-map bist-map
docs-check: scan-map-check bist-map-check

# pins of each level by edge, with the top's supply mesh
pin-order: $(DOCS_GEN)/pins_harq_part.rst $(DOCS_GEN)/pins_harq_top.rst
$(DOCS_GEN)/pins_harq_part.rst $(DOCS_GEN)/outline_harq_part.rst &: scripts/pin_order.py $(DOCS_PART_DEF)
	@mkdir -p $(DOCS_GEN)
	$(PYTHON) scripts/pin_order.py --level harq_part --def $(DOCS_PART_DEF) --run "$(DOCS_RUN)" \
	    --summary-out $(DOCS_GEN)/outline_harq_part.rst --out $(DOCS_GEN)/pins_harq_part.rst
$(DOCS_GEN)/pins_harq_top.rst $(DOCS_GEN)/outline_harq_top.rst &: scripts/pin_order.py $(DOCS_TOP_DEF)
	@mkdir -p $(DOCS_GEN)
	$(PYTHON) scripts/pin_order.py --level harq_top --def $(DOCS_TOP_DEF) --mesh-layers M8 M9 --blocks harq_part \
	    --run "$(DOCS_RUN)" --summary-out $(DOCS_GEN)/outline_harq_top.rst --out $(DOCS_GEN)/pins_harq_top.rst

# port budgets of each level in every mode, from its sign-off modes' SDC
port-budgets: $(DOCS_GEN)/budgets_harq_part.rst $(DOCS_GEN)/budgets_harq_top.rst
$(DOCS_GEN)/budgets_harq_part.rst: scripts/port_budgets.py scripts/sdc_record.tcl scripts/pin_order.py \
        signoff/harq_part.toml signoff/harq_part.common.toml $(wildcard constraints/harq_part/*.sdc) $(DOCS_PART_SYNTH)
	@mkdir -p $(DOCS_GEN)
	$(PYTHON) scripts/port_budgets.py --config signoff/harq_part.toml --netlist $(DOCS_PART_SYNTH) \
	    --module harq_part --variables clock_offset hold_window --out $@
$(DOCS_GEN)/budgets_harq_top.rst: scripts/port_budgets.py scripts/sdc_record.tcl scripts/pin_order.py \
        signoff/harq_top.toml signoff/harq_top.common.toml signoff/harq_top.limits.toml $(wildcard constraints/harq_top/*.sdc) $(DOCS_TOP_SYNTH)
	@mkdir -p $(DOCS_GEN)
	$(PYTHON) scripts/port_budgets.py --config signoff/harq_top.toml --netlist $(DOCS_TOP_SYNTH) \
	    --module harq_top --out $@

# scan chains traced through both netlists and held to the layout's chain lists
scan-map: $(DOCS_GEN)/scan_chains.rst
$(DOCS_GEN)/scan_chains.rst $(DOCS_GEN)/scan_flops.txt &: scripts/scan_map.py scripts/netlist.py \
        $(DOCS_PART_NETLIST) $(DOCS_TOP_NETLIST) $(DOCS_PART_CHAINS) $(DOCS_TOP_CHAINS) $(DOCS_SIM_MODELS)
	@mkdir -p $(DOCS_GEN)
	$(PYTHON) scripts/scan_map.py map --part-netlist $(DOCS_PART_NETLIST) --top-netlist $(DOCS_TOP_NETLIST) \
	    --part-chains $(DOCS_PART_CHAINS) --top-chains $(DOCS_TOP_CHAINS) --models $(DOCS_CELL_MODELS) \
	    --macro-models $(DOCS_SIM_MODELS) --run "$(DOCS_RUN)" \
	    --summary $(DOCS_GEN)/scan_chains.rst --flops $(DOCS_GEN)/scan_flops.txt

# each chain's length and polarity in the map against the gate-level shift
# at every corner
scan-map-check: $(DOCS_BUILD)/scan_map_check.txt
$(DOCS_BUILD)/scan_map_check.txt: scripts/scan_map.py $(DOCS_GEN)/scan_chains.rst $(call docs_logs,$(DOCS_SHIFT_LOG))
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_map.py check --summary $(DOCS_GEN)/scan_chains.rst \
	    $(call docs_log_options,--log,$(DOCS_SHIFT_LOG)) --out $@.run > /dev/null \
	    || (grep -v '^ok' $@.run; rm -f $@.run; exit 1)
	mv $@.run $@

# memories under BIST, their fail bits and the register sequence of a run
bist-map: $(DOCS_GEN)/bist_map.rst
$(DOCS_GEN)/bist_map.rst: scripts/bist_map.py $(RTL) doc/specification.rst tb/gate/mbist_tb.sv \
        $(DOCS_PART_NETLIST) $(DOCS_TOP_NETLIST)
	@mkdir -p $(DOCS_GEN)
	$(PYTHON) scripts/bist_map.py map --rtl rtl --spec doc/specification.rst --bench tb/gate/mbist_tb.sv \
	    --part-netlist $(DOCS_PART_NETLIST) --top-netlist $(DOCS_TOP_NETLIST) --run "$(DOCS_RUN)" --out $@

# each memory's result and fail bit in both gate-level BIST runs of every
# corner against the map
bist-map-check: $(DOCS_BUILD)/bist_map_check.txt
$(DOCS_BUILD)/bist_map_check.txt: scripts/bist_map.py $(DOCS_GEN)/bist_map.rst \
        $(call docs_logs,$(DOCS_MBIST_LOG)) $(call docs_logs,$(DOCS_MBIST_STUCK_LOG))
	@mkdir -p $(@D)
	$(PYTHON) scripts/bist_map.py check --map $(DOCS_GEN)/bist_map.rst $(call docs_log_options,--log,$(DOCS_MBIST_LOG)) \
	    $(call docs_log_options,--stuck-log,$(DOCS_MBIST_STUCK_LOG)) --stuck-memory $(DOCS_STUCK_MEMORY) \
	    --out $@.run > /dev/null \
	    || (cat $@.run; rm -f $@.run; exit 1)
	mv $@.run $@
