# ------------------------------------------------------------------
# backend.mk : scan stitch, clock tree, routing and GDS of otc
# ------------------------------------------------------------------

.PHONY: scan cts grt route repair recover leaves final gds

# Wall time and peak memory of each tool run, for the runs table
TIME = /usr/bin/time -f '%e s, %M kB peak' -o

# ==================================================================
# Settings by stage
# ==================================================================

# Scan
SCAN_PORT_BUFFER     = BUFx2_ASAP7_75t_R

# Clock tree. Buffers and gates are SLVT, because the RVT tree took
# about 800 ps at SS and its 5% derates broke the reset and scan port
# budgets (runs/clock_vt.rst); delay cells stay RVT. The builder keeps
# the gated nets of 200 sinks and more, and the flow clusters the rest:
# leaves of CTS_CLUSTER_SIZE registers within CTS_LEAF_SPAN um, and
# branch buffers above them while a gate drives more than CTS_GATE_FANOUT
# loads or spans more than CTS_BRANCH_SPAN um. The ungated registers get
# a tree of their own from leaves of CTS_UNGATED_LEAF registers
# (runs/clock_tree_1ghz.rst).
CLOCK_WIRE_LAYER     = M5
CTS_BUFFERS          = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_SL
CLOCK_GATE_CELL      = ICGx3_ASAP7_75t_SL
CTS_CLUSTER_SIZE     = 20
CTS_CLUSTER_DIAMETER = 50
CTS_LEAF_SPAN        = 40
CTS_BUILDER_SINKS    = 200
CTS_LEAF_BUFFER      = BUFx8_ASAP7_75t_SL
CTS_BRANCH_BUFFER    = BUFx12_ASAP7_75t_SL
CTS_GATE_FANOUT      = 8
CTS_BRANCH_SPAN      = 100
CTS_UNGATED_LEAF     = 4
CLOCK_DELAY_CELL     = BUFx4_ASAP7_75t_R
CROSSING_SKEW        = 8
CROSSING_MAX_BUFFERS = 30

# Repair margins in ps. Detailed routing took up to 25 ps of hold from
# the fast corner (run 16), so the repair on the global route keeps more.
SETUP_MARGIN         = 10
HOLD_MARGIN          = 5
ROUTE_HOLD_MARGIN    = 15
HOLD_BUFFER_PERCENT  = 20

# Slew margin in percent of the Liberty limit for the repair on the
# global route. The far bank pairs' read data slewed up to 432.6 ps
# once routed, against 320 ps (run 19).
ROUTE_SLEW_MARGIN    = 20

# Registers on port paths within this many ps of their clock's mean
# arrival, against the specification's 5% of the period
PORT_SKEW_TARGET     = 40


# Global route: share of each layer's tracks held back
GRT_ADJUSTMENTS      = M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15

# Detailed route
DRT_END_ITERATION    = 64

# Fill and streaming
# Fillers of each flavour, since a gap next to an LVT or SLVT cell takes
# a filler of that implant
FILL_CELLS           = $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
LAYOUT_TECH          = $(PLATFORM_DIR)/KLayout/asap7.lyt
SRAM_GDS             =

BACKEND_SETTINGS := SCAN_PORT_BUFFER CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CLOCK_GATE_CELL \
                    CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_SPAN CTS_BUILDER_SINKS CTS_LEAF_BUFFER \
                    CTS_BRANCH_BUFFER CTS_GATE_FANOUT CTS_BRANCH_SPAN CTS_UNGATED_LEAF CLOCK_DELAY_CELL CROSSING_SKEW \
                    CROSSING_MAX_BUFFERS SETUP_MARGIN HOLD_MARGIN ROUTE_HOLD_MARGIN HOLD_BUFFER_PERCENT ROUTE_SLEW_MARGIN PORT_SKEW_TARGET \
                    GRT_ADJUSTMENTS DRT_END_ITERATION FILL_CELLS LAYOUT_TECH SRAM_GDS
BACKEND_ENV := LIBS_FF CELL_GDS FUNC_SDC SHIFT_SDC $(BACKEND_SETTINGS)
export $(BACKEND_ENV)

BACKEND_KEYS = $(PNR_KEYS) $(foreach name,$(BACKEND_ENV),"$(name)=$($(name))") \
               "NUM_THREADS=$(NUM_THREADS)"

# ==================================================================
# Scan chains
# ==================================================================

STITCH_DIR := $(BUILD)/stitch
STITCH_ODB := $(STITCH_DIR)/$(DESIGN).odb
CHAINS     := $(STITCH_DIR)/chains.json

scan: $(STITCH_ODB)

$(STITCH_DIR)/stitch.stamp: $(PLACE_ODB) FORCE
	@scripts/stamp.sh $@ $(PLACE_ODB) flow/scan_stitch.py -- $(BACKEND_KEYS)

$(STITCH_ODB): $(STITCH_DIR)/stitch.stamp
	mkdir -p $(@D)
	INPUT_ODB=$(PLACE_ODB) OUTPUT_ODB=$@ CHAINS_JSON=$(CHAINS) \
	  $(TIME) $(@D)/stitch.time $(OPENROAD_PY) flow/scan_stitch.py 2>&1 | tee $(@D)/stitch.log

# ==================================================================
# Clock tree
# ==================================================================

CTS_DIR := $(BUILD)/cts
CTS_ODB := $(CTS_DIR)/$(DESIGN).odb

cts: $(CTS_ODB)

$(CTS_DIR)/cts.stamp: $(STITCH_ODB) FORCE
	@scripts/stamp.sh $@ $(STITCH_ODB) $(SDC_FILES) flow/cts.tcl -- $(BACKEND_KEYS)

$(CTS_ODB): $(CTS_DIR)/cts.stamp
	mkdir -p $(@D)
	INPUT_ODB=$(STITCH_ODB) OUTPUT_ODB=$@ \
	  $(TIME) $(@D)/cts.time $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl

# ==================================================================
# Global and detailed route
# ==================================================================

GRT_DIR   := $(BUILD)/grt
GRT_ODB   := $(GRT_DIR)/$(DESIGN).odb
ROUTE_DIR := $(BUILD)/route
ROUTE_ODB := $(ROUTE_DIR)/$(DESIGN).odb

grt: $(GRT_ODB)

route: $(ROUTE_ODB)

# The congestion picture needs the GUI, which runs offscreen
# Clock slew at the register pins in ps at SS, which leaves room under
# the 60 ps that sign-off allows at TT. It stamps this stage and the
# later ones only.
CLOCK_SLEW_TARGET := 70
export CLOCK_SLEW_TARGET

$(GRT_DIR)/grt.stamp: $(CTS_ODB) FORCE
	@scripts/stamp.sh $@ $(CTS_ODB) $(SDC_FILES) flow/grt.tcl -- $(BACKEND_KEYS) "CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET)"

$(GRT_ODB): $(GRT_DIR)/grt.stamp
	mkdir -p $(@D)
	INPUT_ODB=$(CTS_ODB) OUTPUT_ODB=$@ REPORT_DIR=$(@D) QT_QPA_PLATFORM=offscreen \
	  $(TIME) $(@D)/grt.time $(OPENROAD) -gui -log $(@D)/grt.log flow/grt.tcl

$(ROUTE_DIR)/route.stamp: $(GRT_ODB) FORCE
	@scripts/stamp.sh $@ $(GRT_ODB) flow/drt.tcl -- $(BACKEND_KEYS)

$(ROUTE_ODB): $(ROUTE_DIR)/route.stamp
	mkdir -p $(@D)
	INPUT_ODB=$(GRT_ODB) OUTPUT_ODB=$@ REPORT_DIR=$(@D) \
	  $(TIME) $(@D)/drt.time $(OPENROAD) -log $(@D)/drt.log flow/drt.tcl

# ==================================================================
# Clock leaves on the routed database
# ==================================================================

# Clock pin slew in ps at TT above which a leaf buffer moves to its
# registers, under the 60 ps that sign-off allows (flow/clock_leaves.tcl).
# The stage comes before the routed repair, since the moves change clock
# arrivals and the hold repair must see them (run 23 moved two leaves
# after it and missed hold by 30.3 ps at FF). Its settings stamp it and
# the later stages only, so that a change here keeps the route.
CLOCK_PIN_SLEW_TARGET := 55

LEAVES_ENV  := CLOCK_PIN_SLEW_TARGET LIBS_TT RCX_RULES
export $(LEAVES_ENV)
LEAVES_KEYS  = $(BACKEND_KEYS) $(foreach name,$(LEAVES_ENV),"$(name)=$($(name))")

# Pins of the routed database without access point, which the detailed
# router of the routed repair stage stopped on (DRT-1231), whatever it
# had changed. The stage routes their nets again, for as long as the
# routed database stays.
NO_ACCESS_PINS := $(ROUTE_DIR)/no_access.pins
export NO_ACCESS_PINS

# The pins that runs 22 and 24 found so on the routed database that the
# committed scripts build (runs/closure.rst, runs/clock_leaves.rst). Each
# stop cost about 45 minutes, so the file starts with them and the stage
# routes their nets again from the first attempt. A pin that is on no net
# of the database stops the stage.
NO_ACCESS_SEED := flow/no_access.pins

LEAVES_DIR := $(BUILD)/leaves
LEAVES_ODB := $(LEAVES_DIR)/$(DESIGN).odb

leaves: $(LEAVES_ODB)

# Nets of the moved buffers, which the stage leaves with guides and no
# wires for the routed repair's detailed route
LEAVES_NETS := $(LEAVES_DIR)/moved.nets
export LEAVES_NETS

$(LEAVES_DIR)/leaves.stamp: $(ROUTE_ODB) FORCE
	@scripts/stamp.sh $@ $(ROUTE_ODB) $(SDC_FILES) $(RCX_RULES) flow/extract.tcl flow/clock_leaves.tcl flow/parasitics.tcl flow/spef_merge.py \
	  -- $(LEAVES_KEYS)

$(LEAVES_ODB): $(LEAVES_DIR)/leaves.stamp
	mkdir -p $(@D)
	rm -f $(LEAVES_NETS)
	INPUT_ODB=$(ROUTE_ODB) OUTPUT_SPEF=$(@D)/routed.spef \
	  $(TIME) $(@D)/extract.time $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	INPUT_ODB=$(ROUTE_ODB) ROUTED_SPEF=$(@D)/routed.spef OUTPUT_ODB=$@ REPORT_DIR=$(@D) \
	  $(TIME) $(@D)/leaves.time $(OPENROAD) -log $(@D)/leaves.log flow/clock_leaves.tcl

# ==================================================================
# Hold and slew repair on the routed database
# ==================================================================

# Slew margin in percent for the repair on extracted wires, where only
# the new buffers' wires are estimates. The stage's settings stamp it
# and the later stages only, so that a change here keeps the route.
REPAIR_SLEW_MARGIN := 10

# Hold margin in ps of the routed repair. The reroute of the changed nets
# moves hold slack at FF (run 21 took 7.8 ps back from a 5 ps margin).
REPAIR_HOLD_MARGIN := 12

# Buffer for the routed nets over their slew limit (flow/slew_buffers.tcl)
SLEW_BUFFER_CELL := BUFx6f_ASAP7_75t_R

# Input ports whose paths to their first register turn SLVT while setup
# at SS misses, as long as hold at FF keeps this many ps (flow/port_vt.tcl)
SLVT_PORTS           := core_rst_n axi_rst_n
SLVT_PORT_HOLD_FLOOR := 1

REPAIR_ENV  := REPAIR_SLEW_MARGIN REPAIR_HOLD_MARGIN SLEW_BUFFER_CELL SLVT_PORTS SLVT_PORT_HOLD_FLOOR RCX_RULES
export $(REPAIR_ENV)
REPAIR_KEYS  = $(LEAVES_KEYS) $(foreach name,$(REPAIR_ENV),"$(name)=$($(name))")

REPAIR_DIR := $(BUILD)/repair
REPAIR_ODB := $(REPAIR_DIR)/$(DESIGN).odb

repair: $(REPAIR_ODB)

$(REPAIR_DIR)/repair.stamp: $(LEAVES_ODB) FORCE
	@scripts/stamp.sh $@ $(LEAVES_ODB) $(SDC_FILES) $(RCX_RULES) flow/extract.tcl flow/repair.tcl flow/slew_buffers.tcl flow/port_vt.tcl flow/parasitics.tcl flow/spef_merge.py $(NO_ACCESS_SEED) -- $(REPAIR_KEYS)

# A later attempt routes the nets again whose pins had no access point
# in an earlier one, and the nets of the changed cells' neighbours
# (flow/repair.tcl). The pins found stay for as long as the routed
# database does, so a stage stopped and started again keeps them, and an
# attempt that finds no new pin ends the stage, since it would only
# repeat itself. The pins are read from the tool's standard output, since
# the log that the tool writes itself can lack its last lines (the ECO's
# first attempt in run 27).
$(REPAIR_ODB): $(REPAIR_DIR)/repair.stamp
	mkdir -p $(@D)
	INPUT_ODB=$(LEAVES_ODB) OUTPUT_SPEF=$(@D)/routed.spef \
	  $(TIME) $(@D)/extract.time $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	[ $(NO_ACCESS_PINS) -nt $(ROUTE_ODB) ] || rm -f $(NO_ACCESS_PINS)
	[ -e $(NO_ACCESS_PINS) ] || cp $(NO_ACCESS_SEED) $(NO_ACCESS_PINS)
	for attempt in 1 2 3; do \
	  found=$$(sort -u $(NO_ACCESS_PINS) 2>/dev/null | wc -l || true); \
	  INPUT_ODB=$(LEAVES_ODB) ROUTED_SPEF=$(@D)/routed.spef OUTPUT_ODB=$@ REPORT_DIR=$(@D) \
	    REPAIR_LOG=$(@D)/repair_$$attempt.log \
	    $(TIME) $(@D)/repair_$$attempt.time $(OPENROAD) -log $(@D)/repair_$$attempt.log flow/repair.tcl \
	    2>&1 | tee $(@D)/repair_$$attempt.out && exit 0; \
	  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' \
	    $(@D)/repair_$$attempt.out >> $(NO_ACCESS_PINS); \
	  test $$(sort -u $(NO_ACCESS_PINS) 2>/dev/null | wc -l || true) -gt $$found || exit 1; \
	done; \
	exit 1

# ==================================================================
# SLVT recovery on the routed database
# ==================================================================

# Setup margin in ps that a recovered cell's outputs must keep. The
# stage's settings stamp it and the later stages only, so that a change
# here keeps the route.
RECOVERY_MARGIN := 10

RECOVER_ENV  := RECOVERY_MARGIN RCX_RULES
export $(RECOVER_ENV)
RECOVER_KEYS  = $(REPAIR_KEYS) $(foreach name,$(RECOVER_ENV),"$(name)=$($(name))")

RECOVER_DIR := $(BUILD)/recover
RECOVER_ODB := $(RECOVER_DIR)/$(DESIGN).odb

recover: $(RECOVER_ODB)

$(RECOVER_DIR)/recover.stamp: $(REPAIR_ODB) FORCE
	@scripts/stamp.sh $@ $(REPAIR_ODB) $(SDC_FILES) $(RCX_RULES) flow/extract.tcl flow/recover.tcl -- $(RECOVER_KEYS)

$(RECOVER_ODB): $(RECOVER_DIR)/recover.stamp
	mkdir -p $(@D)
	INPUT_ODB=$(REPAIR_ODB) OUTPUT_SPEF=$(@D)/routed.spef \
	  $(TIME) $(@D)/extract.time $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	INPUT_ODB=$(REPAIR_ODB) ROUTED_SPEF=$(@D)/routed.spef OUTPUT_ODB=$@ REPORT_DIR=$(@D) \
	  $(TIME) $(@D)/recover.time $(OPENROAD) -log $(@D)/recover.log flow/recover.tcl

# ==================================================================
# Closing mend by Vt flavour on the routed database
# ==================================================================

# Slew, hold at FF and setup at SS are mended on the recovered database's
# own extraction by changes of flavour, which keep every place and wire
# (flow/close.tcl). The stage's inputs stamp it and the later stages
# only, so that a change here keeps the routes.
# An endpoint that still misses hold at FF after the mend gets delay
# buffers in front of it, at most CLOSE_HOLD_STEPS, up to the margin in
# ps; their nets and their neighbours' are routed again and the result
# is mended once more.
CLOSE_HOLD_MARGIN := 5
CLOSE_HOLD_BUFFER := BUFx2_ASAP7_75t_R
CLOSE_HOLD_STEPS  := 4

CLOSE_ENV  := CLOSE_HOLD_MARGIN CLOSE_HOLD_BUFFER CLOSE_HOLD_STEPS
export $(CLOSE_ENV)
CLOSE_KEYS  = $(RECOVER_KEYS) $(foreach name,$(CLOSE_ENV),"$(name)=$($(name))")

CLOSE_DIR := $(BUILD)/close
CLOSE_ODB := $(CLOSE_DIR)/$(DESIGN).odb

close: $(CLOSE_ODB)

$(CLOSE_DIR)/close.stamp: $(RECOVER_ODB) FORCE
	@scripts/stamp.sh $@ $(RECOVER_ODB) $(SDC_FILES) $(RCX_RULES) flow/extract.tcl flow/close.tcl flow/eco_common.tcl flow/parasitics.tcl -- $(CLOSE_KEYS)

$(CLOSE_ODB): $(CLOSE_DIR)/close.stamp
	mkdir -p $(@D)
	INPUT_ODB=$(RECOVER_ODB) OUTPUT_SPEF=$(@D)/routed.spef \
	  $(TIME) $(@D)/extract.time $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	INPUT_ODB=$(RECOVER_ODB) ROUTED_SPEF=$(@D)/routed.spef OUTPUT_ODB=$@ REPORT_DIR=$(@D) \
	  $(TIME) $(@D)/close.time $(OPENROAD) -log $(@D)/close.log flow/close.tcl

# ==================================================================
# Fill, views and picture
# ==================================================================

FINAL_DIR     := $(BUILD)/final
FINAL_DEF     := $(FINAL_DIR)/$(DESIGN).def
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v
FINAL_SPEF    := $(FINAL_DIR)/$(DESIGN).spef
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN).gds
ROUTE_PICTURE := runs/route.png

final: $(FINAL_ODB)

$(FINAL_DIR)/final.stamp: $(CLOSE_ODB) FORCE
	@scripts/stamp.sh $@ $(CLOSE_ODB) $(SDC_FILES) $(RCX_RULES) flow/final.tcl -- $(CLOSE_KEYS)

$(FINAL_ODB): $(FINAL_DIR)/final.stamp
	mkdir -p $(@D)
	INPUT_ODB=$(CLOSE_ODB) OUTPUT_ODB=$@ OUTPUT_DEF=$(FINAL_DEF) OUTPUT_NETLIST=$(FINAL_NETLIST) \
	  OUTPUT_SPEF=$(FINAL_SPEF) RCX_RULES=$(RCX_RULES) PICTURE=$(ROUTE_PICTURE) REPORT_DIR=$(@D) \
	  QT_QPA_PLATFORM=offscreen \
	  $(TIME) $(@D)/final.time $(OPENROAD) -gui -log $(@D)/final.log flow/final.tcl

# ==================================================================
# GDS
# ==================================================================

gds: $(FINAL_GDS)

$(FINAL_DIR)/gds.stamp: $(FINAL_ODB) FORCE
	@scripts/stamp.sh $@ $(FINAL_DEF) $(LAYOUT_TECH) flow/stream_gds.py -- $(BACKEND_KEYS) "$(shell klayout -v)"

$(FINAL_GDS): $(FINAL_DIR)/gds.stamp
	INPUT_DEF=$(FINAL_DEF) OUTPUT_GDS=$@ \
	  $(TIME) $(@D)/gds.time klayout -zz -r flow/stream_gds.py 2>&1 | tee $(@D)/gds.log

# ==================================================================
# Hand-off views
# ==================================================================

include flow/views.mk
