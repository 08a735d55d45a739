GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

# cells that synthesis leaves to layout and scan, or that serve no logic; the clock gate is
# instantiated through its wrapper
SYNTH_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* \
  sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

# $(1) level, $(2) output folder, $(3) netlist, $(4) sources, $(5) constraints, $(6) Liberty, macros last,
# $(7) black boxes, $(8) unit modules or *
SYNTH = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_NETLIST=$(3) SYNTH_FILES="$(strip $(4))" SYNTH_SDC=$(5) \
  SYNTH_LIBS="$(strip $(6))" SYNTH_BLACKBOX="$(strip $(7))" SYNTH_UNITS="$(strip $(8))" SYNTH_TECH_LEF=$(TECH_LEF) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
  $(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# $(1) log; the script follows
PNR = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(1)

# $(1) sources, $(2) top, $(3) plusargs
SIM = $(POPPY) sim --top $(2) $(1) $(3)

# $(1) top, $(2) work folder, $(3) netlist, $(4) stages of its synthesis, $(5) RTL, $(6) Liberty
EQUIV = EQUIV_THREADS=$(THREADS) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
  bash tools/equiv.sh $(1) $(2) $(3) $(4) "$(strip $(5))" "$(strip $(6))"
