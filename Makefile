SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules
.DEFAULT_GOAL := all

BUILD := build
THREADS ?= 4
QUEUE_DEPTH ?=

# kit
PDK_ROOT ?= /opt/pdk
PDK := $(PDK_ROOT)/ihp-sg13g2
CELLS := $(PDK)/libs.ref/sg13g2_stdcell
SRAM := $(PDK)/libs.ref/sg13g2_sram
SRAM_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist
export TECH_LEF := $(CELLS)/lef/sg13g2_tech.lef
export CELL_LEF := $(CELLS)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(SRAM)/lef/$(SRAM_NAME).lef
export LIB_SLOW := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_TYPICAL := $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_FAST := $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_SLOW := $(SRAM)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export SRAM_LIB_TYPICAL := $(SRAM)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export SRAM_LIB_FAST := $(SRAM)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export THREADS

include tools/tools.mk

# sources
PACKAGE := rtl/fdb_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
BANK_RTL := $(PACKAGE) $(sort $(wildcard rtl/fdb_bank*.sv) $(wildcard rtl/fdb_sram_*.sv) $(wildcard rtl/fdb_clock_gate.sv))
TOP_RTL := $(RTL)
LEVELS := fdb_bank fdb_top
TB := $(sort $(wildcard tb/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv)))
SIM_MODELS := $(addprefix -v ,$(SRAM)/verilog/$(SRAM_NAME).v $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CELLS)/verilog/sg13g2_stdcell.v $(CELLS)/verilog/sg13g2_udp.v)
level_sdc = constraints/$(1).sdc constraints/$(1).shift.sdc

# content stamps: a rule reruns when an input's content changes, not its date
HASH := $(BUILD)/.hash
hashes = $(patsubst %,$(HASH)/%.md5,$(1))

.PHONY: FORCE
FORCE:

$(HASH)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: all tools synth synth-fdb_bank synth-fdb_top
all: synth

tools:
	@for command in $(TOOL_COMMANDS); do command -v $$command > /dev/null || { echo "$$command is not on PATH"; exit 1; }; done

# synthesis
#   make synth                    build/LEVEL/1_synth.v, the netlist that layout reads
#   make synth QUEUE_DEPTH=3      a trial in build/LEVEL/1_synth_depth3/, with a copy of the package
synth: synth-fdb_bank synth-fdb_top

SYNTH_TAG := $(if $(QUEUE_DEPTH),_depth$(QUEUE_DEPTH))

# units whose cells are counted and grouped: every module of the bank, the top's first level
fdb_bank_SYNTH_RTL := $(BANK_RTL)
fdb_bank_BLACKBOX :=
fdb_bank_UNITS := *
fdb_top_UNITS := fdb_port fdb_mgmt fdb_xbar fdb_fb_station fdb_reset_sync
fdb_bank_LIBS := $(LIB_SLOW) $(SRAM_LIB_SLOW)
fdb_top_SYNTH_RTL := $(TOP_RTL)
fdb_top_BLACKBOX := fdb_bank
fdb_top_LIBS := $(LIB_SLOW) $(BUILD)/fdb_top/fdb_bank_budget.lib

# the bank's share of each cycle as a timing model, so that the top is synthesized against its budgets
$(BUILD)/fdb_top/fdb_bank_budget.lib: $(call hashes,$(BUILD)/fdb_bank/1_synth.v signoff/fdb_bank.toml signoff/fdb_bank.limits.toml scripts/bank_budget_lib.py)
	python3 scripts/bank_budget_lib.py $(BUILD)/fdb_bank/1_synth.v signoff/fdb_bank.toml $@

# the bank's input budgets, to which the top's route stage holds its wires
$(BUILD)/fdb_top/bank_budgets.tcl: $(call hashes,$(BUILD)/fdb_bank/1_synth.v signoff/fdb_bank.toml signoff/fdb_bank.limits.toml scripts/bank_budget_lib.py scripts/bank_budgets_tcl.py)
	python3 scripts/bank_budgets_tcl.py $(BUILD)/fdb_bank/1_synth.v signoff/fdb_bank.toml $@
$(BUILD)/fdb_top/9_route.odb: $(call hashes,$(BUILD)/fdb_top/bank_budgets.tcl)

define synth_rule
synth-$(1): $(BUILD)/$(1)/1_synth$(SYNTH_TAG).v

$(BUILD)/$(1)/1_synth$(SYNTH_TAG)/fdb_pkg.sv: $(call hashes,$(PACKAGE))
	@mkdir -p $$(@D)
	sed -E 's/(localparam int QUEUE_DEPTH = )[0-9]+;/\1$(QUEUE_DEPTH);/' $(PACKAGE) > $$@
	grep -q 'localparam int QUEUE_DEPTH = $(QUEUE_DEPTH);' $$@

$(BUILD)/$(1)/1_synth$(SYNTH_TAG).v: $(call hashes,$($(1)_SYNTH_RTL) constraints/$(1).sdc tools/synth.tcl tools/tools.mk $(filter $(BUILD)/%,$($(1)_LIBS))) \
    $(if $(QUEUE_DEPTH),$(BUILD)/$(1)/1_synth$(SYNTH_TAG)/fdb_pkg.sv)
	@mkdir -p $(BUILD)/$(1)/1_synth$(SYNTH_TAG)
	$$(call SYNTH,$(1),$(BUILD)/$(1)/1_synth$(SYNTH_TAG),$$@,$(if $(QUEUE_DEPTH),$(BUILD)/$(1)/1_synth$(SYNTH_TAG)/fdb_pkg.sv) $(filter-out $(if $(QUEUE_DEPTH),$(PACKAGE)),$($(1)_SYNTH_RTL)),constraints/$(1).sdc,$($(1)_LIBS),$($(1)_BLACKBOX),$($(1)_UNITS))
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# layout stages
# stage N_NAME of LEVEL runs flow/LEVEL/NAME.tcl in the layout tool's shell, reads $env(STAGE_INPUT)
# (the previous checkpoint, or the netlist for the first stage) and writes $env(STAGE_OUTPUT)
# the other scripts of flow/LEVEL/ and flow/common/ are the level's settings and rerun every stage
fdb_bank_STAGES := 2_floorplan 3_scan_swap 4_power_grid 5_global_place 6_scan_stitch 7_place 8_cts 9_route 10_finish
fdb_top_STAGES := 2_floorplan 3_scan_swap 4_power_grid 5_global_place 6_scan_stitch 7_place 8_clock_tree 9_route 10_finish
fdb_bank_CI_STAGE := 7_place

stage_name = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))
stage_scripts = $(foreach stage,$($(1)_STAGES),flow/$(1)/$(call stage_name,$(stage)).tcl)
level_settings = $(sort $(filter-out $(call stage_scripts,$(1)) $(addprefix flow/$(1)/,$(LEVEL_REPORTS)),$(wildcard flow/$(1)/*.tcl)) $(wildcard flow/common/*.tcl))
LEVEL_REPORTS := picture.tcl ir_report.tcl

flow/%.tcl:
	@echo "$@ is missing: the stage has no script yet"
	@exit 1

# the bank as a macro of the top
BANK_VIEWS_DIR := $(BUILD)/fdb_bank/views
export BANK_LEF := $(BANK_VIEWS_DIR)/fdb_bank.lef
export BANK_GDS := $(BANK_VIEWS_DIR)/fdb_bank.gds
export BANK_LIB_SLOW := $(BANK_VIEWS_DIR)/fdb_bank_slow.lib
export BANK_LIB_TYPICAL := $(BANK_VIEWS_DIR)/fdb_bank_typ.lib
export BANK_LIB_FAST := $(BANK_VIEWS_DIR)/fdb_bank_fast.lib
BANK_VIEWS := $(BANK_LEF) $(BANK_GDS) $(BANK_LIB_SLOW) $(BANK_LIB_TYPICAL) $(BANK_LIB_FAST)
fdb_bank_VIEWS :=
fdb_top_VIEWS := $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_TYPICAL) $(BANK_LIB_FAST)

# $(1) level, $(2) stage, $(3) previous checkpoint
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(call hashes,$(3) flow/$(1)/$(call stage_name,$(2)).tcl $(call level_settings,$(1)) \
    $(call level_sdc,$(1)) $($(1)_VIEWS) tools/tools.mk)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(1) STAGE=$(2) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ NETLIST=$(BUILD)/$(1)/1_synth.v \
	SDC=constraints/$(1).sdc SDC_SHIFT=constraints/$(1).shift.sdc REPORTS=$(BUILD)/$(1)/reports \
	$$(call PNR,$(BUILD)/$(1)/logs/$(2).log) flow/$(1)/$(call stage_name,$(2)).tcl
	test -s $$@

.PHONY: $(1)-$(call stage_name,$(2))
$(1)-$(call stage_name,$(2)): $(BUILD)/$(1)/$(2).odb
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),$(firstword $($(level)_STAGES)),$(BUILD)/$(level)/1_synth.v)))
$(foreach level,$(LEVELS),\
  $(foreach index,$(wordlist 2,$(words $($(level)_STAGES)),$(shell seq 1 $(words $($(level)_STAGES)))),\
    $(eval $(call stage_rule,$(level),$(word $(index),$($(level)_STAGES)),$(BUILD)/$(level)/$(word $(shell expr $(index) - 1),$($(level)_STAGES)).odb))))

fdb_bank_FINAL := $(BUILD)/fdb_bank/$(lastword $(fdb_bank_STAGES))
fdb_top_FINAL := $(BUILD)/fdb_top/$(lastword $(fdb_top_STAGES))

# views of a checkpoint
GDS_TECH := $(PDK)/libs.tech/klayout/tech/sg13g2.lyt
GDS_CELLS := $(CELLS)/gds/sg13g2_stdcell.gds $(SRAM)/gds/$(SRAM_NAME).gds
$(fdb_top_FINAL).gds: $(BANK_GDS)

VIEW_SCRIPT := scripts/write_views.tcl
VIEW_DEPS := $(VIEW_SCRIPT) flow/common/kit.tcl
view = VIEW_INPUT=$(1) $(2) $(call PNR,$(3)) $(VIEW_SCRIPT)

# views are explicit targets of every stage, so that content stamps may depend on them
STAGE_BASES := $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,$($(level)_STAGES)))

$(addsuffix .def,$(STAGE_BASES)): %.def: $(call hashes,%.odb $(VIEW_DEPS))
	$(call view,$*.odb,VIEW_DEF=$@,$@.log)
	test -s $@

$(addsuffix .net.v,$(STAGE_BASES)): %.net.v: $(call hashes,%.odb $(VIEW_DEPS))
	$(call view,$*.odb,VIEW_NETLIST=$@,$@.log)
	test -s $@

$(addsuffix .spef,$(STAGE_BASES)): %.spef: $(call hashes,%.odb $(VIEW_DEPS))
	$(call view,$*.odb,VIEW_SPEF=$@,$@.log)
	test -s $@

$(addsuffix .gds,$(STAGE_BASES)): %.gds: $(call hashes,%.odb tools/write_gds.tcl)
	VIEW_INPUT=$*.odb VIEW_GDS=$@ GDS_TECH=$(GDS_TECH) GDS_CELLS="$(GDS_CELLS) $(if $(filter $(BUILD)/fdb_top/%,$@),$(BANK_GDS))" \
	  $(call PNR,$@.log) tools/write_gds.tcl
	test -s $@

$(BANK_GDS): $(call hashes,$(fdb_bank_FINAL).gds)
	@mkdir -p $(@D)
	cp $(fdb_bank_FINAL).gds $@

# abstract and timing views of a bank stage: views/ from the last one, views_ci/ from CI's
# $(1) folder, $(2) stage
define bank_views_rule
$(1)/fdb_bank.lef: $(call hashes,$(2).odb $(VIEW_DEPS))
	@mkdir -p $$(@D)
	$$(call view,$(2).odb,VIEW_LEF=$$@,$$@.log)
	test -s $$@

# one corner a session, from constraints without the slow library's drivers
$(1)/fdb_bank_%.lib: $(call hashes,$(2).odb $(VIEW_DEPS) constraints/fdb_bank.sdc)
	@mkdir -p $$(@D)
	$$(call view,$(2).odb,VIEW_LIB=$$@ VIEW_CORNER=$$* VIEW_SDC=constraints/fdb_bank.sdc SDC_TIMING_VIEW=1,$$@.log)
	test -s $$@
endef
BANK_CI_VIEWS_DIR := $(BUILD)/fdb_bank/views_ci
$(eval $(call bank_views_rule,$(BANK_VIEWS_DIR),$(fdb_bank_FINAL)))
$(eval $(call bank_views_rule,$(BANK_CI_VIEWS_DIR),$(BUILD)/fdb_bank/$(fdb_bank_CI_STAGE)))

# abstract and timing views of the top, with the bank's views for its instances
TOP_VIEWS_DIR := $(BUILD)/fdb_top/views
TOP_VIEWS := $(addprefix $(TOP_VIEWS_DIR)/fdb_top,.lef _slow.lib _typ.lib _fast.lib)

$(TOP_VIEWS_DIR)/fdb_top.lef: $(call hashes,$(fdb_top_FINAL).odb $(VIEW_DEPS) $(BANK_LEF))
	@mkdir -p $(@D)
	$(call view,$(fdb_top_FINAL).odb,VIEW_LEF=$@ VIEW_MACROS=1,$@.log)
	test -s $@

$(TOP_VIEWS_DIR)/fdb_top_%.lib: $(call hashes,$(fdb_top_FINAL).odb $(VIEW_DEPS) constraints/fdb_top.sdc $(BANK_LEF) $(BANK_VIEWS_DIR)/fdb_bank_%.lib)
	@mkdir -p $(@D)
	$(call view,$(fdb_top_FINAL).odb,VIEW_LIB=$@ VIEW_CORNER=$* VIEW_SDC=constraints/fdb_top.sdc SDC_TIMING_VIEW=1 VIEW_MACROS=1,$@.log)
	test -s $@

# pin order of each level
$(BUILD)/%/pins.rst: $(call hashes,$(BUILD)/%/10_finish.def scripts/pin_order.py)
	python3 scripts/pin_order.py $(BUILD)/$*/10_finish.def --level $* --out $@

# hand-off: abstracts, timing views, GDS, netlists, parasitics, constraints, pin order and the stations
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: $(BANK_VIEWS) $(TOP_VIEWS) $(foreach level,$(LEVELS),$($(level)_FINAL).net.v $($(level)_FINAL).spef \
    $($(level)_FINAL).gds $(BUILD)/$(level)/pins.rst) $(BUILD)/fdb_top/stations.rst
	@mkdir -p $(HANDOFF)
	cp $(BANK_VIEWS) $(TOP_VIEWS) $(BUILD)/fdb_top/stations.rst $(HANDOFF)/
	$(foreach level,$(LEVELS),cp $($(level)_FINAL).net.v $(HANDOFF)/$(level).v; cp $($(level)_FINAL).spef $(HANDOFF)/$(level).spef; \
	  cp $($(level)_FINAL).gds $(HANDOFF)/$(level).gds; cp $(BUILD)/$(level)/pins.rst $(HANDOFF)/$(level)_pins.rst; \
	  cp constraints/$(level).sdc constraints/$(level).shift.sdc $(HANDOFF)/;)

# each hand-off view read back: the level's own library and cell names, and the pins of its netlist
.PHONY: handoff-check handoff-check-case
handoff_run = status=0; for level in $(LEVELS); do \
  HANDOFF_DIR=$(1) HANDOFF_LEVEL=$$level $(call PNR,$(1)/check_$$level.log) scripts/check_handoff.tcl \
    > $(1)/check_$$level.txt 2>&1 || status=1; \
  grep '^ok\|^FAIL\|^HANDOFF' $(1)/check_$$level.txt || { tail -5 $(1)/check_$$level.txt; status=1; }; done

handoff-check: handoff
	@$(call handoff_run,$(HANDOFF)); exit $$status

# the top's slow view named as the bank's, as the views script once wrote it
handoff-check-case: handoff
	@rm -rf $(BUILD)/handoff_case; cp -r $(HANDOFF) $(BUILD)/handoff_case
	@sed -i -e 's/^library (fdb_top_slow)/library (fdb_bank_slow)/' -e 's/^  cell ("fdb_top")/  cell ("fdb_bank")/' \
	  $(BUILD)/handoff_case/fdb_top_slow.lib
	@$(call handoff_run,$(BUILD)/handoff_case) > $(BUILD)/handoff_case/result.txt; \
	  grep '^HANDOFF FAIL: fdb_top' $(BUILD)/handoff_case/result.txt && ! grep -q '^HANDOFF FAIL: fdb_bank' $(BUILD)/handoff_case/result.txt \
	  || { cat $(BUILD)/handoff_case/result.txt; echo "the hand-off check passed the top's view named as the bank"; exit 1; }

.PHONY: layout layout-fdb_bank layout-fdb_top views
layout: layout-fdb_bank layout-fdb_top
layout-fdb_bank: $(fdb_bank_FINAL).def $(fdb_bank_FINAL).gds
layout-fdb_top: $(fdb_top_FINAL).def $(fdb_top_FINAL).gds
views: $(BANK_VIEWS)

# placed bank: legal macros, connected supplies, every endpoint constrained
BANK_CI := $(BUILD)/fdb_bank/$(fdb_bank_CI_STAGE)

.PHONY: placed-check
placed-check: $(BUILD)/fdb_bank/placed_check.ok

$(BUILD)/fdb_bank/placed_check.ok: $(call hashes,$(BANK_CI).odb scripts/check_placed.tcl $(call level_sdc,fdb_bank))
	@mkdir -p $(BUILD)/fdb_bank/logs
	rm -f $@
	for sdc in $(call level_sdc,fdb_bank); do \
	  log=$(BUILD)/fdb_bank/logs/placed_check.$$(basename $$sdc).log; \
	  CHECK_INPUT=$(BANK_CI).odb CHECK_SDC=$$sdc CHECK_LIBS="$(LIB_SLOW) $(SRAM_LIB_SLOW)" \
	    $(call PNR,$$log) scripts/check_placed.tcl > /dev/null; \
	  grep '^FAULT\|^PLACED CHECK\|not found' $$log || true; \
	  if grep -q 'not found' $$log; then echo "$$sdc names objects that the placed bank lacks"; exit 1; fi; \
	  grep -q '^PLACED CHECK PASS$$' $$log; \
	done
	touch $@

# floorplan and scan targets of the placed bank, and a case that must fail on its pins
FLOORPLAN_CHECK = FLOORPLAN_DEF=$(BUILD)/fdb_bank/2_floorplan.def PLACED_DEF=$(BANK_CI).def BANK_BUILD=$(BUILD)/fdb_bank \
  openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: floorplan-check
floorplan-check: $(BUILD)/fdb_bank/2_floorplan.def $(BANK_CI).def
	@mkdir -p $(BUILD)/fdb_bank/logs
	$(FLOORPLAN_CHECK) > $(BUILD)/fdb_bank/logs/floorplan_check.log 2>&1 || { grep -v '^\[' $(BUILD)/fdb_bank/logs/floorplan_check.log | tail -30; exit 1; }
	grep -v '^\[' $(BUILD)/fdb_bank/logs/floorplan_check.log | tail -1
	CASE=tests/cases/fdb_bank_pin_north.tcl $(FLOORPLAN_CHECK) > $(BUILD)/fdb_bank/logs/floorplan_case.log 2>&1 \
	  && { echo "the floorplan check passed a bank with a crossbar pin on the north edge"; exit 1; } || true
	grep '^FAIL  pins:crossbar_side' $(BUILD)/fdb_bank/logs/floorplan_case.log

# the top's floorplan targets, and a case that must fail on an unmirrored bank
FLOORPLAN_CHECK_TOP = CHECK_DEF=$(fdb_top_FINAL).def BANK_LEF=$(BANK_LEF) openroad -no_init -exit scripts/check_floorplan_top.tcl

.PHONY: floorplan-check-top
floorplan-check-top: $(fdb_top_FINAL).def $(BANK_LEF)
	@mkdir -p $(BUILD)/fdb_top/logs
	$(FLOORPLAN_CHECK_TOP) > $(BUILD)/fdb_top/logs/floorplan_check.log 2>&1 || { grep -v '^\[' $(BUILD)/fdb_top/logs/floorplan_check.log | tail -30; exit 1; }
	grep -v '^\[' $(BUILD)/fdb_top/logs/floorplan_check.log | tail -1
	CASE=tests/cases/fdb_top_bank_unmirrored.tcl $(FLOORPLAN_CHECK_TOP) > $(BUILD)/fdb_top/logs/floorplan_case.log 2>&1 \
	  && { echo "the top's floorplan check passed an unmirrored bank"; exit 1; } || true
	grep '^FLOORPLAN TOP CHECK FAIL' $(BUILD)/fdb_top/logs/floorplan_case.log

# static drop of the placed bank
.PHONY: ir-report
ir-report: $(BUILD)/fdb_bank/$(fdb_bank_CI_STAGE).odb
	@mkdir -p $(BUILD)/fdb_bank/logs $(BUILD)/fdb_bank/reports
	STAGE_INPUT=$< SDC=constraints/fdb_bank.sdc REPORTS=$(BUILD)/fdb_bank/reports \
	  $(call PNR,$(BUILD)/fdb_bank/logs/ir_report.log) flow/fdb_bank/ir_report.tcl

# pictures of the placed levels
.PHONY: pictures
pictures: $(BUILD)/fdb_bank/$(fdb_bank_CI_STAGE).png $(fdb_top_FINAL).png

define picture_rule
$(BUILD)/$(1)/%.png: $(call hashes,$(BUILD)/$(1)/%.def flow/$(1)/picture.tcl)
	PICTURE_DEF=$(BUILD)/$(1)/$$*.def PICTURE_PNG=$$@ BANK_LEF=$(BANK_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/$(1)/picture.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))
$(fdb_top_FINAL).png: $(BANK_LEF)

# equivalence of the bank's last CI netlist with its RTL
.PHONY: equiv
equiv: $(BUILD)/eq/fdb_bank.ok

$(BUILD)/eq/fdb_bank.ok: $(call hashes,$(BANK_CI).net.v $(BANK_RTL) $(BUILD)/fdb_bank/1_synth.v tools/equiv.sh tools/tools.mk)
	rm -f $@
	$(call EQUIV,fdb_bank,$(BUILD)/eq/fdb_bank,$(BANK_CI).net.v,$(BUILD)/fdb_bank/1_synth/stages,$(BANK_RTL),$(LIB_SLOW) $(SRAM_LIB_SLOW))
	touch $@

# protocol and pipeline models, outside CI
include model/model.mk

# the project's own checks beside sign-off: scan shift, unknowns after reset, flat timing, targets;
# each with a case in tests/cases on which it must fail
include scripts/checks.mk

# testbench on the RTL, outside sign-off
PLUSARGS ?= +test=workload

.PHONY: sim
sim:
	$(call SIM,$(SIM_MODELS) $(TOP_RTL) $(TB),fdb_tb,$(PLUSARGS))

# sign-off
SIGNOFF := signoff
EARLY_fdb_bank := $(BANK_CI).def
EARLY_fdb_top := $(BUILD)/fdb_top/1_synth.v

.PHONY: validate function early-fdb_bank early-fdb_top early signoff signoff-fdb_bank signoff-fdb_top ci clean
validate:
	$(SIGNOFF) validate signoff/fdb_bank.toml
	$(SIGNOFF) validate signoff/fdb_top.toml

function:
	$(SIGNOFF) run signoff/fdb_bank.toml --only lock,design,bench --out $(BUILD)/signoff_bank_fn
	$(SIGNOFF) run signoff/fdb_top.toml --only lock,design,bench --out $(BUILD)/signoff_top_fn

# the top's early check times the bank by the views of the stage that CI places
EARLY_VIEWS_fdb_top := $(addprefix $(BANK_CI_VIEWS_DIR)/,fdb_bank.lef fdb_bank_slow.lib fdb_bank_typ.lib fdb_bank_fast.lib)
EARLY_VARS_fdb_top := -D bank_views=$(BANK_CI_VIEWS_DIR)

define early_rule
early-$(1): $(EARLY_$(1)) $(EARLY_VIEWS_$(1))
	$(SIGNOFF) run signoff/$(1).toml --early $(EARLY_$(1)) $(EARLY_VARS_$(1)) --out $(BUILD)/signoff_$(1)_early
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

early: early-fdb_bank early-fdb_top

signoff-fdb_bank: synth-fdb_bank layout-fdb_bank
	$(SIGNOFF) run signoff/fdb_bank.toml --out $(BUILD)/signoff_bank

# the top's check of levels reads the bank's report, so the bank runs first
signoff-fdb_top: synth-fdb_top layout-fdb_top $(BANK_GDS)
	$(SIGNOFF) run signoff/fdb_top.toml --out $(BUILD)/signoff_top

signoff:
	status=0; $(MAKE) signoff-fdb_bank || status=1; $(MAKE) signoff-fdb_top || status=1; \
	  $(MAKE) checks || status=1; exit $$status

ci:
	python3 scripts/ci.py

clean:
	rm -rf $(BUILD)/fdb_bank $(BUILD)/fdb_top $(BUILD)/eq $(BUILD)/signoff_* $(HASH)
