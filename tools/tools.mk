# Tools of each step: synthesis gatesyn, layout laypnr, equivalence eqcheck.
# Everything below names them; the Makefile itself calls only these variables.

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck

# SYNTHESIS
# $(call synthesize,LEVEL,OUTDIR)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) THREADS=$(THREADS) \
  SYNTH_LIBS="$(LIBS_SLOW) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_FILES="$(call rtl_files,$(1))" SYNTH_BLACKBOX="$($(1)_BLOCKS)" SYNTH_KEEP="$($(1)_KEEP)" \
  SYNTH_SDC=$(FLOW_SDC_$(1)) \
  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1

# Reference of the RTL for the equivalence check, scan outputs taken off.
# $(call reference,LEVEL,OUTFILE)
reference = $(SYNTH_TOOL) ref --top $(1) $(foreach b,$($(1)_BLOCKS),--blackbox $(b)) \
  $(foreach l,$(LIBS_SLOW) $(MACRO_LIBS),--lib $(l)) --remove-port scan_out \
  -o $(2) $(call rtl_files,$(1))

# LAYOUT
# $(call layout,SCRIPT,LOG): the flow's Tcl, run to its end and then closed
layout = $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_init $(1) > $(2) 2>&1

# Reports of the layout tool's own, sourced after the flow's reports at placement.
LAYOUT_REPORT_HOOK := tools/hooks/place_report.tcl

# The top's repair on extracted parasitics, by the layout tool's own routed repair.
ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# EQUIVALENCE
# $(call prove,JOBFILE,LOG), run inside the job's own folder
prove = $(EQUIV_TOOL) --config $(notdir $(1)) > $(2) 2>&1

# Equivalence of a level's last netlist with its RTL. The checker refuses paths through
# symbolic links and inputs in its own folder, so it runs in the real folder with the
# inputs one folder below, scan outputs off both sides and scan_en held at 0.
# $(call prove_level,LEVEL,NETLIST,DIR,CLOCKS)
EQUIV_WALL_S ?= 900
define prove_level
	rm -rf $(3) && mkdir -p $(3)/in
	$(call reference,$(1),$(3)/in/ref.v) > $(3)/reference.log 2>&1
	python3 scripts/strip_ports.py scan_out < $(2) > $(3)/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(3)/in/stages
	sed -e 's|@TOP@|$(1)|' -e 's|@CLOCKS@|$(4)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(LIBS_SLOW) $(MACRO_LIBS),'$(l)'))|' tools/equiv.yaml > $(3)/job.yaml
	cd $$$$(realpath $(3)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$$$?; \
	  tail -3 equiv.log; echo "equivalence of $(1): exit $$$$status"; test $$$$status -eq 0
endef

# The layout tool's warnings for a constraint that names nothing or does nothing.
LAYOUT_UNMATCHED := \[WARNING STA-03[0-9][0-9]\].* not found|\[WARNING STA-0471\]
# $(call no_unmatched,LOG)
no_unmatched = if grep -E '$(LAYOUT_UNMATCHED)' $(1); then echo "constraints that match nothing, see $(1)"; exit 1; fi
