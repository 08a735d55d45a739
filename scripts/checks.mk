CHECKS := $(BUILD)/checks
CHECK_LEVELS := fdb_bank fdb_top

# each check runs on the last stage of a level that has a checkpoint, else on its synthesis;
# CHECK_NETLIST_LEVEL and CHECK_SPEF_LEVEL point a check at other views
check_stage = $(lastword 1_synth $(foreach stage,$($(1)_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))))
check_final = $(lastword $($(1)_STAGES))
check_routed = $(filter %_route %_finish,$(CHECK_STAGE_$(1)))
check_view = $(CHECKS)/views/$(1)/$(CHECK_STAGE_$(1))
CHECK_STAGE_fdb_bank := $(call check_stage,fdb_bank)
CHECK_STAGE_fdb_top := $(call check_stage,fdb_top)
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_NETLIST_$(level) ?= \
  $(if $(filter 1_synth,$(CHECK_STAGE_$(level))),$(BUILD)/$(level)/1_synth.v,$(call check_view,$(level)).net.v)))
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_SPEF_$(level) ?= $(if $(call check_routed,$(level)),$(call check_view,$(level)).spef)))

check_header = echo "$(foreach level,$(CHECK_LEVELS),$(level) at $(CHECK_STAGE_$(level))$(if \
  $(filter-out $(CHECK_STAGE_$(level)),$(call check_final,$(level))), (the final stage $(call check_final,$(level)) is not built yet)): \
  $(CHECK_NETLIST_$(level)).)"

# netlist, and parasitics once routed, of the stage that a check reads
check-views-%:
	@mkdir -p $(CHECKS)/views/$*
	@view=$(call check_view,$*); odb=$(BUILD)/$*/$(CHECK_STAGE_$*).odb; \
	if [ $(CHECK_STAGE_$*) != 1_synth ] && { [ ! $$view.net.v -nt $$odb ] $(if $(call check_routed,$*),|| [ ! $$view.spef -nt $$odb ]); }; then \
	  echo "writing the views of $* at $(CHECK_STAGE_$*)"; \
	  VIEW_INPUT=$$odb VIEW_NETLIST=$$view.net.v $(if $(call check_routed,$*),VIEW_SPEF=$$view.spef) \
	    $(call PNR,$$view.log) $(VIEW_SCRIPT) > /dev/null || { tail -5 $$view.log; exit 1; }; \
	fi

.PHONY: checks check-cases scan-check scan-check-case reset-x-check reset-x-check-case flat-timing flat-timing-case \
  flat-timing-reset-case targets-check targets-check-case antenna-check antenna-check-case \
  route-metal-check route-metal-check-case
checks: scan-check reset-x-check flat-timing targets-check antenna-check route-metal-check
check-cases: scan-check-case reset-x-check-case flat-timing-case flat-timing-reset-case targets-check-case antenna-check-case route-metal-check-case

# scan shift through every chain of both levels
# $(1) folder, $(2) case
scan_run = @$(check_header); \
  python3 scripts/scan_shift.py prepare --top $(CHECK_NETLIST_fdb_top) --bank $(CHECK_NETLIST_fdb_bank) \
    --testbench scripts/scan_shift_tb.sv --out $(1) $(if $(2),--case $(2)) || exit 1; \
  $(call SIM,-f $(1)/files.f,scan_shift_tb,) > $(1)/sim.log 2>&1 || true; \
  status=0; python3 scripts/scan_shift.py judge --out $(1) --log $(1)/sim.log > $(1)/result.txt || status=$$?; cat $(1)/result.txt

scan-check: check-views-fdb_bank check-views-fdb_top
	$(call scan_run,$(CHECKS)/scan,); exit $$status

# design review R5: a bank reset that follows its scanned register clears that bank's chains
scan-check-case: check-views-fdb_bank check-views-fdb_top
	$(call scan_run,$(CHECKS)/scan_case,tests/cases/scan_bank_reset_function.txt) > /dev/null; \
	  grep '^scan_bank1_out.*FAIL' $(CHECKS)/scan_case/result.txt || { cat $(CHECKS)/scan_case/result.txt; \
	  echo "the scan check passed u_bank1 with its reset taken from the scanned register"; exit 1; }

# no unknown control output after reset, on the RTL and on the synthesized netlists
# $(1) folder, $(2) sources, $(3) case
reset_x_run = python3 scripts/reset_x.py prepare $(2) --testbench scripts/reset_x_tb.sv --out $(1) $(if $(3),--case $(3)) \
  && { $(call SIM,-f $(1)/files.f,reset_x_tb,) > $(1)/sim.log 2>&1 || true; } \
  && python3 scripts/reset_x.py judge --out $(1) --log $(1)/sim.log > $(1)/result.txt
RESET_X_NETLISTS := --top $(BUILD)/fdb_top/1_synth.v --bank $(BUILD)/fdb_bank/1_synth.v

reset-x-check:
	@mkdir -p $(CHECKS)/reset_x_rtl $(CHECKS)/reset_x_netlist
	@status=0; $(call reset_x_run,$(CHECKS)/reset_x_rtl,--rtl $(TOP_RTL),) || status=1; \
	  echo "RTL"; cat $(CHECKS)/reset_x_rtl/result.txt; \
	  $(call reset_x_run,$(CHECKS)/reset_x_netlist,$(RESET_X_NETLISTS),) || status=1; \
	  echo "netlists $(BUILD)/fdb_top/1_synth.v and $(BUILD)/fdb_bank/1_synth.v"; cat $(CHECKS)/reset_x_netlist/result.txt; \
	  exit $$status

# a reply stream whose valid register has no reset, in the RTL and in the netlist
reset-x-check-case:
	@mkdir -p $(CHECKS)/reset_x_rtl_case $(CHECKS)/reset_x_netlist_case
	@$(call reset_x_run,$(CHECKS)/reset_x_rtl_case,--rtl $(TOP_RTL),tests/cases/reset_x_out_valid.patch) || true; \
	  grep '^RESET X FAIL: [1-9]' $(CHECKS)/reset_x_rtl_case/result.txt \
	  || { cat $(CHECKS)/reset_x_rtl_case/result.txt; echo "the RTL run passed the case"; exit 1; }
	@$(call reset_x_run,$(CHECKS)/reset_x_netlist_case,$(RESET_X_NETLISTS),tests/cases/reset_x_out_valid.txt) || true; \
	  grep '^RESET X FAIL: [1-9]' $(CHECKS)/reset_x_netlist_case/result.txt \
	  || { cat $(CHECKS)/reset_x_netlist_case/result.txt; echo "the netlist run passed the case"; exit 1; }

# flat timing: four sessions, one a corner and mode; the bank's netlist and parasitics stand in each bank instance;
# the slow function session also proves that the resets hold the SRAM enables and choose the closing byte
# $(1) folder, $(2) case
flat_sessions = python3 scripts/flat_timing.py prepare --out $(1) \
    --bank-stage $(CHECK_STAGE_fdb_bank) --bank-final $(call check_final,fdb_bank) --bank-netlist $(CHECK_NETLIST_fdb_bank) \
    --bank-spef "$(CHECK_SPEF_fdb_bank)" --bank-def $(BUILD)/fdb_bank/$(CHECK_STAGE_fdb_bank).def --bank-signoff $(CHECK_SIGNOFF_fdb_bank) \
    --top-stage $(CHECK_STAGE_fdb_top) --top-final $(call check_final,fdb_top) --top-netlist $(CHECK_NETLIST_fdb_top) \
    --top-spef "$(CHECK_SPEF_fdb_top)" --top-def $(BUILD)/fdb_top/$(CHECK_STAGE_fdb_top).def --top-signoff $(CHECK_SIGNOFF_fdb_top) \
    --bank-sdc constraints/fdb_bank.sdc --top-sdc constraints/fdb_top.sdc --top-shift-sdc constraints/fdb_top.shift.sdc; \
  for session in "func slow" "shift slow" "func fast" "shift fast"; do set -- $$session; \
    FLAT_INPUTS=$(1)/inputs.tcl FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_RESULTS=$(1)/$$2_$$1.tsv $(if $(2),FLAT_CASE=$(2)) \
      $(call PNR,$(1)/$$2_$$1.log) scripts/flat_timing.tcl > /dev/null 2>&1 || echo "the $$2 $$1 session stopped: $(1)/$$2_$$1.log"; \
  done
CHECK_SIGNOFF_fdb_bank ?= $(BUILD)/signoff_bank/report.json
CHECK_SIGNOFF_fdb_top ?= $(BUILD)/signoff_top/report.json

.PHONY: flat-sessions
flat-sessions: check-views-fdb_bank check-views-fdb_top
	@$(check_header); $(call flat_sessions,$(CHECKS)/flat,)

flat-timing: flat-sessions
	@status=0; python3 scripts/flat_timing.py judge --out $(CHECKS)/flat > $(CHECKS)/flat/result.txt || status=$$?; \
	  cat $(CHECKS)/flat/result.txt; exit $$status

# a setup and hold uncertainty far beyond the specification's must show as negative slack
flat-timing-case: check-views-fdb_bank check-views-fdb_top
	@$(call flat_sessions,$(CHECKS)/flat_case,tests/cases/flat_timing_uncertainty.tcl); \
	  python3 scripts/flat_timing.py judge --out $(CHECKS)/flat_case > $(CHECKS)/flat_case/result.txt || true; \
	  grep '^FLAT TIMING FAIL: setup -.*hold -' $(CHECKS)/flat_case/result.txt || { cat $(CHECKS)/flat_case/result.txt; \
	  echo "flat timing passed a clock with 2 ns of uncertainty"; exit 1; }

# four planted faults, each of which the reset pass must report: an ungated SRAM enable in u_bank1, a slow
# reset wire to u_bank3, a transmit bit of u_port2 fed from a cleared register and a slow cell in u_port6
FLAT_RESET_MISSES := 'u_bank1: 1 of 9 enables not held at 0' 'u_bank1: no ordinary path from [^;]* to 1 of 9 pins' \
  'u_bank3: reset setup -' 'u_port2: D pins not constant under' 'u_port2: no ordinary path from [^;]* to 1 of 20 pins' \
  'u_port6: reset setup -'
flat-timing-reset-case: check-views-fdb_bank check-views-fdb_top
	@$(call flat_sessions,$(CHECKS)/flat_reset_case,tests/cases/flat_timing_reset_gating.tcl); \
	  result=$(CHECKS)/flat_reset_case/result.txt; \
	  python3 scripts/flat_timing.py judge --out $(CHECKS)/flat_reset_case > $$result || true; \
	  for miss in $(FLAT_RESET_MISSES); do \
	    grep -q "^FLAT TIMING FAIL: .*$$miss" $$result || { cat $$result; echo "flat timing did not report: $$miss"; exit 1; }; \
	  done; \
	  grep -E '^(bank|port|u_bank[0-9]|u_port[0-9]) ' $$result

# targets that sign-off does not measure
# the sustained workload at 24 seeds, since its latency tail shows on few of them
WORKLOAD_SEEDS := $(shell seq 1 24)
WORKLOAD_LOGS := $(foreach seed,$(WORKLOAD_SEEDS),$(CHECKS)/workload/seed_$(seed).log)

$(CHECKS)/workload/seed_%.log: $(call hashes,$(TOP_RTL) $(TB))
	@mkdir -p $(@D)
	$(call SIM,$(SIM_MODELS) $(TOP_RTL) $(TB),fdb_tb,+test=workload +seed=$*) > $@.part 2>&1 || true
	mv $@.part $@

floorplan-def-%:
	@mkdir -p $(CHECKS)/views/$*
	@view=$(CHECKS)/views/$*/2_floorplan.def; odb=$(BUILD)/$*/2_floorplan.odb; \
	if [ ! $$view -nt $$odb ]; then \
	  VIEW_INPUT=$$odb VIEW_DEF=$$view $(call PNR,$$view.log) $(VIEW_SCRIPT) > /dev/null || { tail -5 $$view.log; exit 1; }; \
	fi

# $(1) folder, $(2) case
targets_run = python3 scripts/targets.py --out $(1) $(if $(2),--case $(2)) --workload $(WORKLOAD_LOGS) \
  --top-netlist $(CHECK_NETLIST_fdb_top) --bank-netlist $(CHECK_NETLIST_fdb_bank) \
  --bank-floorplan $(CHECKS)/views/fdb_bank/2_floorplan.def --top-floorplan $(CHECKS)/views/fdb_top/2_floorplan.def \
  --bank-lef $(BANK_LEF) --lef $(CELL_LEF) $(SRAM_LEF) --tech-lef $(TECH_LEF) --flat $(CHECKS)/flat > $(1)/result.txt

targets-check: flat-sessions $(WORKLOAD_LOGS) floorplan-def-fdb_bank floorplan-def-fdb_top
	@mkdir -p $(CHECKS)/targets
	@status=0; $(call targets_run,$(CHECKS)/targets,) || status=$$?; cat $(CHECKS)/targets/result.txt; exit $$status

# a third register in one bit of the southbound bus, and a first workload seed that reports 8 cycles
targets-check-case: flat-sessions $(WORKLOAD_LOGS) floorplan-def-fdb_bank floorplan-def-fdb_top
	@mkdir -p $(CHECKS)/targets_case
	@$(call targets_run,$(CHECKS)/targets_case,tests/cases/targets_misses.txt) || true; \
	  grep -q '^fbs_in to fbs_out.* FAIL' $(CHECKS)/targets_case/result.txt \
	    && grep -q '^access_latency_max .* FAIL' $(CHECKS)/targets_case/result.txt \
	    && grep '^fbs_in to fbs_out\|^access_latency_max\|^TARGETS' $(CHECKS)/targets_case/result.txt \
	  || { cat $(CHECKS)/targets_case/result.txt; echo "the targets check passed the case"; exit 1; }

# antennas in the order the metals are made, on the top's merged GDS (both levels, every bank copy);
# the deck is built at run time from the kit's own (scripts/antenna_strict.py)
ANTENNA_THREADS ?= 2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# $(1) deck, $(2) GDS, $(3) top cell, $(4) report
# (the deck reads a relative report path from the GDS's folder)
antenna_run = klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)) -rd threads=$(ANTENNA_THREADS) \
  > $(4).log 2>&1 || { tail -5 $(4).log; echo "ANTENNA FAIL: the deck stopped on $(2)"; exit 1; }

$(CHECKS)/antenna/strict.drc: scripts/antenna_strict.py
	python3 scripts/antenna_strict.py deck --out $(CHECKS)/antenna

# like the other checks, it reads what is built and builds nothing
ANTENNA_GDS ?= $(fdb_top_FINAL).gds
antenna-check: $(CHECKS)/antenna/strict.drc
	@test -s $(ANTENNA_GDS) || { echo "ANTENNA FAIL: $(ANTENNA_GDS) is not built"; exit 1; }
	@echo "$(ANTENNA_GDS), top cell fdb_top, $(ANTENNA_THREADS) threads"
	@rm -f $(CHECKS)/antenna/fdb_top.lyrdb
	@$(call antenna_run,$<,$(ANTENNA_GDS),fdb_top,$(CHECKS)/antenna/fdb_top.lyrdb)
	@python3 scripts/antenna_strict.py judge --report $(CHECKS)/antenna/fdb_top.lyrdb

# three small layouts: no diode (both decks fail it), a diode on Metal1 (both pass it) and a diode
# that only a Metal3 jumper reaches (the kit's deck passes it, this check must fail it)
ANTENNA_KIT_DECK := $(PDK)/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
antenna-check-case: $(CHECKS)/antenna/strict.drc
	@mkdir -p $(CHECKS)/antenna_case; cd $(CHECKS)/antenna_case && rm -f *.lyrdb
	@set -e; for case in none:fail metal1:pass metal3:fail; do \
	  name=$${case%:*}; gds=$(CHECKS)/antenna_case/$$name.gds; \
	  $(KLAYOUT_PYTHON) scripts/antenna_strict.py fixture --case $$name --out $$gds > /dev/null; \
	  echo "fixture $$name, stricter deck:"; \
	  $(call antenna_run,$<,$$gds,fixture,$(CHECKS)/antenna_case/$$name.lyrdb); \
	  python3 scripts/antenna_strict.py judge --report $(CHECKS)/antenna_case/$$name.lyrdb --expect $${case#*:}; \
	done; \
	echo "fixture metal3, the kit's deck (passes it):"; \
	$(call antenna_run,$(ANTENNA_KIT_DECK),$(CHECKS)/antenna_case/metal3.gds,fixture,$(CHECKS)/antenna_case/metal3.kit.lyrdb); \
	python3 scripts/antenna_strict.py judge --report $(CHECKS)/antenna_case/metal3.kit.lyrdb --expect pass

# metal width, space and notch of the routed top, read from its DEF with the cells', SRAM's and bank's LEF;
# ROUTE_METAL_MARKERS may name reports of the router's checker whose marked places are looked at too
ROUTE_METAL_DEF ?= $(fdb_top_FINAL).def
ROUTE_METAL_MARKERS ?=
route_metal_run = $(KLAYOUT_PYTHON) scripts/route_metal_check.py --def $(1) --lef $(TECH_LEF) --lef $(CELL_LEF) \
  --lef $(SRAM_LEF) --lef $(BANK_LEF) --report $(2).tsv --nets $(2).nets

route-metal-check:
	@test -s $(ROUTE_METAL_DEF) || { echo "METAL FAIL: $(ROUTE_METAL_DEF) is not built"; exit 1; }
	@mkdir -p $(CHECKS)/route_metal
	@echo "$(ROUTE_METAL_DEF)"
	@$(call route_metal_run,$(ROUTE_METAL_DEF),$(CHECKS)/route_metal/fdb_top) $(if $(ROUTE_METAL_MARKERS),--markers $(ROUTE_METAL_MARKERS))

# a via taken out of one net, which leaves a hole in its Metal2 (tests/cases/route_metal_hole.txt)
route-metal-check-case:
	@test -s $(ROUTE_METAL_DEF) || { echo "METAL FAIL: $(ROUTE_METAL_DEF) is not built"; exit 1; }
	@mkdir -p $(CHECKS)/route_metal_case
	@python3 -c 'import sys; \
	  cut = [l.rstrip("\n") for l in open(sys.argv[1]) if l.strip() and not l.startswith("#")]; \
	  lines = open(sys.argv[2]).read().split("\n"); \
	  [sys.exit(f"{c!r} is found {lines.count(c)} times in {sys.argv[2]}") for c in cut if lines.count(c) != 1]; \
	  open(sys.argv[3], "w").write("\n".join(l for l in lines if l not in cut))' \
	  tests/cases/route_metal_hole.txt $(ROUTE_METAL_DEF) $(CHECKS)/route_metal_case/hole.def
	@$(call route_metal_run,$(CHECKS)/route_metal_case/hole.def,$(CHECKS)/route_metal_case/hole) --window 100 1150 200 1250 || true
	@grep -q '^Metal2	space	151\.780 1196\.260 151\.915 1196\.305	0\.045	u_port3\.u_issue\.ticket_age\[23\]$$' \
	  $(CHECKS)/route_metal_case/hole.tsv && grep '^Metal2' $(CHECKS)/route_metal_case/hole.tsv \
	  || { cat $(CHECKS)/route_metal_case/hole.tsv; echo "the metal check passed the case"; exit 1; }
