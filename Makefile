# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of every level
# ----------------------------------------------------------------------------

LEVEL            ?= emux_slice
THREADS          ?= 8
PYTHON           ?= python3
BUILD_DIR        ?= $(CURDIR)/build
FLOORPLAN_MK     ?= $(CURDIR)/flow/floorplan.mk
IMAGE_DIR        ?= $(CURDIR)/doc/images
IMAGE_RESOLUTION ?= $(if $(filter emux,$(LEVEL)),0.6,0.25)
export FLOORPLAN_MK

# The gate-level, flat, hand-off and view checks take these levels. After an
# ECO they name its levels (section ECO below).

TOP_LEVEL    ?= emux
SLICE_LEVEL  ?= emux_slice
INGEST_LEVEL ?= emux_ingest
TOP_DESIGN    = $(patsubst %_eco,%,$(TOP_LEVEL))

# An ECO level (NAME_eco) builds the module NAME under a name of its own.
WORK    := $(BUILD_DIR)/$(LEVEL)
DESIGN  := $(patsubst %_eco,%,$(LEVEL))
RESULTS := $(WORK)/results/asap7/$(LEVEL)/base

include tools/tools.mk
include tools/eco.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The flow's stage goals of one command line run in order (-j1), also under a
# parallel make: side by side, fill cells would read a route not yet written.
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
       WORK_HOME=$(WORK) BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(THREADS)

# Sources and constraints of the level's design description, read once.
ifeq ($(origin SOURCES),undefined)
SOURCES := $(shell $(PYTHON) flow/design_files.py files $(LEVEL))
endif
ifeq ($(origin SDC),undefined)
SDC := $(shell $(PYTHON) flow/design_files.py sdc $(LEVEL))
endif
# Each level's floorplan stage depends on its own grid script only.
FLOORPLAN_TCL = $(addprefix flow/scripts/,pins.tcl macros.tcl scan_swap.tcl \
                  $(if $(filter emux,$(LEVEL)),pdn_top.tcl,pdn_partition.tcl))

.PHONY: synth floorplan gplace place abstract image plan gplace-check equiv check clean
.PHONY: cts grt route final gds views image-routed pin-list
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# Each stage depends on a checksum list of its own inputs, which is rewritten
# only when their content changes. A fresh checkout or a touched file then
# reruns no stage whose inputs are unchanged.

# The top reads the partitions' views where 'make place abstract' has made
# them; without them its synthesis takes the partitions as bare black boxes.
# An ECO'd top reads the ECO'd slice's views.
PARTITIONS      = $(if $(filter emux,$(LEVEL)),emux_slice emux_ingest)$(if $(filter emux_eco,$(LEVEL)),emux_slice_eco emux_ingest)
PARTITION_VIEWS = $(wildcard $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p:_eco=).lef \
                    $(foreach corner,slow typical fast,$(BUILD_DIR)/$(p)/views/$(p:_eco=)_$(corner).lib)))
PARTITION_GDS   = $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p:_eco=).gds)

INPUTS := $(WORK)/inputs
LEVEL_SETTINGS = flow/$(LEVEL)/config.mk flow/common.mk tools/tools.mk

.PHONY: FORCE
FORCE:

define stage_inputs
$(INPUTS)/$(1).sha1: FORCE
	@mkdir -p $$(@D)
	@cd $(CURDIR) && sha1sum $(patsubst $(CURDIR)/%,%,$(2)) < /dev/null | sed 's| $(BUILD_DIR)/| build/|' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_inputs,synth,$(SOURCES) $(SDC) tools/synth.tcl $(LEVEL_SETTINGS) $(PARTITION_VIEWS)))
$(eval $(call stage_inputs,floorplan,$(FLOORPLAN_MK) $(FLOORPLAN_TCL) $(LEVEL_SETTINGS)))
$(eval $(call stage_inputs,gplace,flow/scripts/global_place_post.tcl flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl))
$(eval $(call stage_inputs,place,flow/scripts/place_repair.tcl flow/scripts/place_report.tcl))
$(eval $(call stage_inputs,cts,flow/route.mk flow/scripts/wire_rc.tcl flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl))
$(eval $(call stage_inputs,grt,flow/scripts/grt_post.tcl flow/scripts/stage_report.tcl))
$(eval $(call stage_inputs,route,flow/scripts/drt_post.tcl))
$(eval $(call stage_inputs,final,flow/scripts/final_post.tcl $(wildcard flow/scripts/layer_rc.tcl)))
$(eval $(call stage_inputs,gds,$(PARTITION_GDS)))
$(eval $(call stage_inputs,views,flow/scripts/views.tcl))
$(eval $(call stage_inputs,abstract,flow/scripts/abstract.tcl))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage restarts from the database of the one before it, so a change to a
# floorplan script reruns the floorplan and placement but not synthesis.

# The hand-off names that sign-off reads: synth.v before scan, placed.def
# from the last placement that was run.
synth: $(RESULTS)/1_2_yosys.v
	cp $< $(WORK)/synth.v

floorplan: $(RESULTS)/2_floorplan.def

gplace: $(RESULTS)/3_3_place_gp.def
	cp $< $(WORK)/placed.def

place: $(RESULTS)/3_place.def image
	cp $< $(WORK)/placed.def

$(RESULTS)/1_2_yosys.v: $(INPUTS)/synth.sha1
	$(FLOW) emux-synth

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(INPUTS)/floorplan.sha1
	$(FLOW) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(INPUTS)/gplace.sha1
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(INPUTS)/place.sha1
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# DEFs for sign-off and for the viewer, written next to each database.
$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(FLOW) $*.odb.def
	mv $(RESULTS)/$*.odb.def $@

# LEF and timing views of a placed partition, one corner a session.
VIEWS := $(WORK)/views
abstract: $(foreach corner,slow typical fast,$(VIEWS)/$(LEVEL)_$(corner).lib)

$(VIEWS)/$(LEVEL)_%.lib: $(RESULTS)/3_place.odb $(INPUTS)/abstract.sha1
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl ABSTRACT_SOURCE=3_place CORNERS=$*

# The picture is drawn by the open viewer from the DEF. Cells under about a
# pixel are not drawn, hence a resolution rather than a width; 16 colours
# keep the file small.
image: $(RESULTS)/3_place.def
	mkdir -p $(IMAGE_DIR)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl OPENROAD_EXE=$(VIEWER_EXE) \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  IMAGE_FILE=$(IMAGE_DIR)/$(LEVEL)_placed.png
	if command -v convert > /dev/null; then \
	  convert $(IMAGE_DIR)/$(LEVEL)_placed.png -colors 16 $(IMAGE_DIR)/$(LEVEL)_placed.png; fi

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off
# ----------------------------------------------------------------------------
# Global routing is a target of its own, because its congestion and slack
# decide whether detailed routing is worth starting.

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(INPUTS)/cts.sha1
	$(FLOW) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(INPUTS)/grt.sha1
	$(FLOW) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(INPUTS)/route.sha1
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# An ECO level finishes from its own stage (section ECO below).
ifeq ($(filter %_eco,$(LEVEL)),)
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(INPUTS)/final.sha1
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
endif

# The GDS is streamed by KLayout, at the top with the partitions' GDS.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(INPUTS)/gds.sha1
	$(FLOW) do-gds

gds: $(RESULTS)/6_final.gds

# The names that sign-off reads: the synthesized netlist, the placed DEF, the
# routed DEF (written before extraction), the GDS and the routed netlist.
final: $(WORK)/synth.v $(WORK)/placed.def $(WORK)/final.def $(WORK)/final.gds $(WORK)/final.v

$(WORK)/synth.v: $(RESULTS)/1_2_yosys.v
	cp $< $@

$(WORK)/placed.def: $(RESULTS)/3_place.def
	cp $< $@

$(WORK)/final.def: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.def $@

$(WORK)/final.v: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.v $@

$(WORK)/final.gds: $(RESULTS)/6_final.gds
	cp $< $@

# Hand-off views of a routed level: LEF, GDS and one Liberty model for each
# corner, each corner in a session of its own, and the netlist, SPEF and SDC.
# The top reads the partitions' views.
views: $(VIEWS)/routed.done

$(VIEWS)/routed.done: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(INPUTS)/views.sha1
	for corner in slow typical fast; do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl CORNERS=$$corner || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp $(RESULTS)/6_final.sdc $(VIEWS)/$(DESIGN).sdc
	touch $@

image-routed: $(WORK)/final.def
	mkdir -p $(IMAGE_DIR)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl OPENROAD_EXE=$(VIEWER_EXE) \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  IMAGE_FILE=$(IMAGE_DIR)/$(LEVEL)_routed.png
	if command -v convert > /dev/null; then \
	  convert $(IMAGE_DIR)/$(LEVEL)_routed.png -colors 16 $(IMAGE_DIR)/$(LEVEL)_routed.png; fi

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# A change to a released design is a patch of the RTL, model and bench in
# eco/ (ECO_PATCH), applied to a copy under build/eco/src; the released
# sources stay as they are, so that make rebuilds the released databases. A
# level NAME_eco, with its configuration in flow/NAME_eco/, synthesizes the
# patched RTL with NAME's settings, and its eco target works on NAME's routed
# database. Release 1.2 was made so (specification, section 11).

ECO_PATCH ?= $(firstword $(wildcard eco/*.patch))
ECO_SRC   := $(BUILD_DIR)/eco/src

.PHONY: eco-src eco

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(shell git ls-files rtl tb model 2> /dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

ifneq ($(filter %_eco,$(LEVEL)),)
ECO_BASE     := $(patsubst %_eco,%,$(LEVEL))
BASE_RESULTS := $(BUILD_DIR)/$(ECO_BASE)/results/asap7/$(ECO_BASE)/base
ECO_WORK     := $(WORK)/eco
ECO_CLOCKS    = clk $(if $(filter emux,$(ECO_BASE)),apb_clk)
ECO_LIBS      = $(shell $(FLOW) -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')

$(INPUTS)/synth.sha1: $(ECO_SRC)/applied
$(eval $(call stage_inputs,eco,flow/scripts/eco_layout.tcl scripts/eco_cones.py))
$(eval $(call stage_inputs,eco_repair,flow/scripts/eco_repair.tcl))

eco: $(RESULTS)/6_1_fill.odb

# Registers whose next state the patch changes, and their cones as edits
$(ECO_WORK)/points.txt: $(RESULTS)/1_2_yosys.v $(BASE_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO_WORK)
	$(ECO_POINTS_CMD) --golden $(BASE_RESULTS)/1_2_yosys.v --revised $(RESULTS)/1_2_yosys.v \
	  --top $(ECO_BASE) --lib $(ECO_LIBS) --clocks $(ECO_CLOCKS) --threads $(THREADS) \
	  --work $(ECO_WORK)/points --out $@

$(ECO_WORK)/edits.tcl: $(ECO_WORK)/points.txt scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --netlist $(RESULTS)/1_2_yosys.v --top $(ECO_BASE) \
	  --points $< --out $@

# The frozen check's exceptions, from the stage's record of what it changed.
# eco-frozen renews the committed table; eco-frozen-check fails where the
# build's differs from it.
ECO_KEEP = ports pins pin_order outline placement clock_tree

.PHONY: eco-frozen eco-frozen-check
$(ECO_WORK)/frozen.toml: $(RESULTS)/6_final.odb
	$(PYTHON) scripts/eco_frozen.py --start build/$(ECO_BASE)/final.def \
	  --changes $(ECO_WORK)/layout.txt $(wildcard $(ECO_WORK)/repair.txt) \
	  --points $(ECO_WORK)/points.txt --keep $(ECO_KEEP) --out $@ --name $(LEVEL).frozen.toml

eco-frozen: $(ECO_WORK)/frozen.toml
	cp $< signoff/$(LEVEL).frozen.toml

eco-frozen-check: $(ECO_WORK)/frozen.toml
	diff $< signoff/$(LEVEL).frozen.toml

# Where the ECO's new cells lie, drawn alone with the macros
.PHONY: eco-image
eco-image: $(WORK)/final.def
	mkdir -p $(IMAGE_DIR)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_image.tcl OPENROAD_EXE=$(VIEWER_EXE) \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) ECO_EDITS=$(ECO_WORK)/edits.tcl \
	  IMAGE_FILE=$(IMAGE_DIR)/$(LEVEL)_eco.png
	if command -v convert > /dev/null; then \
	  convert $(IMAGE_DIR)/$(LEVEL)_eco.png -colors 16 $(IMAGE_DIR)/$(LEVEL)_eco.png; fi

# The GDS stream merges the ECO'd partitions' GDS
$(RESULTS)/6_final.gds: $(PARTITION_GDS)

# The released routed database is the start
$(RESULTS)/7_0_eco_start.odb: $(BASE_RESULTS)/6_final.odb
	mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/7_0_eco_start.sdc
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	cp $< $@

$(RESULTS)/7_3_eco_route.odb: $(RESULTS)/7_0_eco_start.odb $(ECO_WORK)/edits.tcl $(INPUTS)/eco.sha1
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=7_eco_layout \
	  ECO_EDITS=$(ECO_WORK)/edits.tcl ECO_RECORD=$(ECO_WORK)/layout.txt

$(RESULTS)/7_4_eco_repair.odb: $(RESULTS)/7_3_eco_route.odb $(INPUTS)/eco_repair.sha1
	rm -f $(ECO_WORK)/repair.txt
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=7_eco_repair \
	  ECO_RECORD=$(ECO_WORK)/repair.txt

$(RESULTS)/6_1_fill.odb: $(RESULTS)/7_4_eco_repair.odb
	cp $(RESULTS)/7_0_eco_start.sdc $(RESULTS)/6_1_fill.sdc
	cp $< $@

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb
	$(FLOW) do-6_final.sdc do-6_report

$(RESULTS)/3_place.def: $(RESULTS)/7_3_eco_route.odb
	$(FLOW) 7_2_eco_place.odb.def
	mv $(RESULTS)/7_2_eco_place.odb.def $@
endif

# ----------------------------------------------------------------------------
# Floorplan plan
# ----------------------------------------------------------------------------
# Sizes the partitions and the die from the three synthesized netlists.

plan:
	$(PYTHON) flow/floorplan.py --build $(BUILD_DIR) --out $(FLOORPLAN_MK)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Constraints, macros and supplies on the global placement.
gplace-check: $(RESULTS)/3_3_place_gp.odb flow/scripts/place_checks.tcl
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_checks.tcl CHECK_STAGE=3_3_place_gp

# The stitched netlist of the global placement against the RTL, from a reset
# held long enough to pass the top's synchronizers.
EQUIV_RESET = $(if $(filter emux,$(LEVEL)),--reset rst_n=0 apb_rst_n=0 --reset-cycles 16,\
                                           --reset rst_n=0 --reset-cycles 4)

$(RESULTS)/%.v: $(RESULTS)/%.odb
	$(FLOW) $*.odb.v
	mv $(RESULTS)/$*.odb.v $@

equiv: $(RESULTS)/3_3_place_gp.v
	$(EQUIV_CMD) --level $(LEVEL) --netlist $< --stages $(RESULTS)/synth_stages \
	  --work $(WORK)/equiv --threads $(THREADS) --sources $(SOURCES) \
	  --lib $(shell $(FLOW) -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //') \
	  $(EQUIV_RESET) $(if $(filter emux,$(LEVEL)),--blackbox emux_slice emux_ingest)

# Floorplan, scan, Vt and pin order of the last placement.
check:
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(WORK)/placed.def --floorplan $(FLOORPLAN_MK) \
	  --netlist $(RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/check_vt.py $(WORK)/placed.def
	$(if $(filter emux,$(LEVEL)),$(PYTHON) scripts/check_pin_order.py $(WORK)/placed.def)

# North-edge pin list for the neighbor, from the routed top.
pin-list: $(BUILD_DIR)/$(TOP_LEVEL)/final.def
	$(PYTHON) scripts/check_pin_order.py $< --list doc/north_pins.txt

# ----------------------------------------------------------------------------
# Gate-level checks
# ----------------------------------------------------------------------------
# The routed netlists are arguments, not prerequisites, so these targets never
# start the flow. scan-flush traces every chain and shifts a pattern through
# it; reset-x runs from all-X state and holds the control outputs known after
# reset, with the top's resets in both orders.

GATE_LEVELS = --top $(BUILD_DIR)/$(TOP_LEVEL)/final.v --slice $(BUILD_DIR)/$(SLICE_LEVEL)/final.v \
              --ingest $(BUILD_DIR)/$(INGEST_LEVEL)/final.v

.PHONY: scan-flush reset-x gate-self-test latency

scan-flush:
	$(PYTHON) scripts/scan_chains.py $(GATE_LEVELS) --simulator "$(GATE_SIM)" --work $(BUILD_DIR)/gate/scan

reset-x:
	$(PYTHON) scripts/reset_outputs.py $(GATE_LEVELS) --simulator "$(GATE_SIM)" --work $(BUILD_DIR)/gate/reset

# Frame pulse to lane word, from the workload on the RTL in the simulator.
LATENCY_DESIGN = $(if $(filter emux,$(TOP_LEVEL)),design.json,designs/$(TOP_LEVEL).json)

latency: $(if $(filter %_eco,$(TOP_LEVEL)),eco-src)
	$(PYTHON) scripts/check_latency.py --design $(LATENCY_DESIGN) --simulator "$(GATE_SIM)" \
	  --work $(BUILD_DIR)/gate/latency

# Each check against a netlist or log with a planted fault, which it must fail.
gate-self-test:
	$(PYTHON) scripts/scan_chains.py --slice $(BUILD_DIR)/$(SLICE_LEVEL)/final.v --simulator "$(GATE_SIM)" \
	  --work $(BUILD_DIR)/gate/scan-faults --self-test
	$(PYTHON) scripts/reset_outputs.py --slice $(BUILD_DIR)/$(SLICE_LEVEL)/final.v --simulator "$(GATE_SIM)" \
	  --work $(BUILD_DIR)/gate/reset-faults --self-test
	$(PYTHON) scripts/check_latency.py --design $(LATENCY_DESIGN) --simulator "$(GATE_SIM)" \
	  --work $(BUILD_DIR)/gate/latency-faults --self-test

# The zero engine and the bank arbitration on the RTL, seen by monitors bound
# into every slice: peak gap entries, each bank's longest read wait for
# writes (at most 3 cycles) and feed_ready low within the burst bound (only
# for a gap cell waiting for its tributary's gap entries, at most 6 cycles).
# The runs are the bench's workload, bursts as it is and with reads asking in
# every bank of slice 1, chase_all, whose reads at the write pointer meet gap
# words in their banks, the worst pattern behind 0, 1 and 5 gaps of 8 of other
# tributaries on a lone slice, and the ingest's queue of four cells before a
# slice under the lead-word pattern of nine tributaries and under 40 random
# lead bursts, which must drop no cell within the bound. Every run is made and
# every failed check is named, as a listed miss where it is one. The cycle
# model's figures come from model/zero_engine.py.
ZERO_DIR     = $(BUILD_DIR)/zero-peak
ZERO_SOURCES = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
               tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
               tb/monitors/zero_entries.sv tb/monitors/read_wait.sv tb/monitors/feed_ready.sv \
               tests/cases/zero_peak_tb.sv tests/cases/zero_ahead_tb.sv tests/cases/zero_queue_tb.sv
ZERO_SIM     = $(GATE_SIM) --threads 3 --timeout 900 $(addprefix --source ,$(ZERO_SOURCES))
ZERO_BENCH   = $(ZERO_SIM) --top zero_peak_tb --plusarg period_ns=1.0

# Failed checks that stand on this RTL, as run:check. A check is the word
# after an ERROR line's place, BENCH for the bench's own failure, or 'run' for
# a run that failed without either.
ZERO_MISSES =

.PHONY: zero-peak
zero-peak:
	mkdir -p $(ZERO_DIR)
	rm -f $(ZERO_DIR)/*.log $(ZERO_DIR)/*.failed
	$(ZERO_BENCH) --work $(ZERO_DIR)/workload --log $(ZERO_DIR)/workload.log \
	  --plusarg test=workload || touch $(ZERO_DIR)/workload.failed
	$(ZERO_BENCH) --work $(ZERO_DIR)/bench --log $(ZERO_DIR)/bench.log \
	  --plusarg test=bursts || touch $(ZERO_DIR)/bench.failed
	$(ZERO_BENCH) --work $(ZERO_DIR)/reads --log $(ZERO_DIR)/reads.log \
	  --plusarg test=bursts --plusarg zero_reads || touch $(ZERO_DIR)/reads.failed
	$(ZERO_BENCH) --work $(ZERO_DIR)/chase --log $(ZERO_DIR)/chase.log \
	  --plusarg test=chase_all || touch $(ZERO_DIR)/chase.failed
	for n in 0 1 5; do \
	  $(ZERO_SIM) --top zero_ahead_tb --work $(ZERO_DIR)/ahead$$n --log $(ZERO_DIR)/ahead$$n.log \
	    --plusarg others=$$n || touch $(ZERO_DIR)/ahead$$n.failed; \
	done
	$(ZERO_SIM) --top zero_queue_tb --work $(ZERO_DIR)/queue --log $(ZERO_DIR)/queue.log \
	  || touch $(ZERO_DIR)/queue.failed
	$(ZERO_SIM) --top zero_queue_tb --work $(ZERO_DIR)/bursts --log $(ZERO_DIR)/bursts.log \
	  --plusarg bursts=40 --plusarg seed=1 || touch $(ZERO_DIR)/bursts.failed
	-grep -H '^ZERO\|^READ\|^FEED\|^BENCH\|^NOTE zero' $(ZERO_DIR)/*.log
	@status=0; \
	found=; \
	for log in $(ZERO_DIR)/*.log; do \
	  run=$$(basename $$log .log); \
	  checks=$$(sed -n -e 's/^ERROR: [^ ]* \([A-Za-z_]*\).*/\1/p' -e 's/^BENCH FAIL.*/BENCH/p' $$log | sort -u); \
	  if [ -e $(ZERO_DIR)/$$run.failed ] && [ -z "$$checks" ]; then checks=run; fi; \
	  for check in $$checks; do \
	    status=1; \
	    found="$$found $$run:$$check"; \
	    case " $(ZERO_MISSES) " in \
	      *" $$run:$$check "*) echo "zero-peak: $$run fails $$check, a listed miss";; \
	      *) echo "zero-peak: $$run fails $$check";; \
	    esac; \
	  done; \
	done; \
	for miss in $(ZERO_MISSES); do \
	  case "$$found " in *" $$miss "*) ;; *) echo "zero-peak: $$miss is listed but passes";; esac; \
	done; \
	exit $$status

# Cases of the slice FIFO and of the configuration transfer, each a bench of
# its own on the RTL: a tributary on all 80 slots, a resynchronization, a
# recentre and a refill at 1.02 times the rate (fifo_full_tb), refills after
# dry FIFOs (fifo_refill_tb), each at every staging depth, core resets that
# cut APB accesses at 100, 71 and 40 MHz (cfg_cut_tb), and the core reset
# status after one reset and two in a row at the same rates
# (reset_status_tb).
CASES_DIR     = $(BUILD_DIR)/cases
CASES_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
                tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
CASES_SIM     = $(GATE_SIM) --threads 3 --timeout 900 $(addprefix --source ,$(CASES_SOURCES))
FIFO_SIM      = $(CASES_SIM) --source tests/cases/fifo_harness.sv
STAGE_DEPTHS  = 2 3 4

.PHONY: cases
cases:
	mkdir -p $(CASES_DIR)
	rm -f $(CASES_DIR)/*.log $(CASES_DIR)/failed
	$(CASES_SIM) --source tests/cases/cfg_cut_tb.sv --top cfg_cut_tb \
	  --work $(CASES_DIR)/cut --log $(CASES_DIR)/cut.log || echo cut >> $(CASES_DIR)/failed
	$(CASES_SIM) --source tests/cases/reset_status_tb.sv --top reset_status_tb \
	  --work $(CASES_DIR)/status --log $(CASES_DIR)/status.log || echo status >> $(CASES_DIR)/failed
	for depth in $(STAGE_DEPTHS); do \
	  for form in full resync recentre refill; do \
	    $(FIFO_SIM) --source tests/cases/fifo_full_tb.sv --top fifo_full_tb --define STAGE_GROUPS=$$depth \
	      --plusarg form=$$form --work $(CASES_DIR)/$$form$$depth --log $(CASES_DIR)/$$form$$depth.log \
	      || echo $$form$$depth >> $(CASES_DIR)/failed; \
	  done; \
	  for seed in 5 6 11; do \
	    $(FIFO_SIM) --source tests/cases/fifo_refill_tb.sv --top fifo_refill_tb --define STAGE_GROUPS=$$depth \
	      --plusarg seed=$$seed --work $(CASES_DIR)/dry$$depth-$$seed --log $(CASES_DIR)/dry$$depth-$$seed.log \
	      || echo dry$$depth-$$seed >> $(CASES_DIR)/failed; \
	  done; \
	done
	-grep -H '^CUT.*fail\|^CUT PASS\|^STATUS\|^NOTE fifo_.*SLIPS' $(CASES_DIR)/*.log
	@if [ -e $(CASES_DIR)/failed ]; then echo "cases: failed:" $$(cat $(CASES_DIR)/failed); exit 1; fi

# ----------------------------------------------------------------------------
# Flat checks across the levels
# ----------------------------------------------------------------------------
# Both read the sign-off runs of every level (routed netlists, parasitics,
# power and drop). flat-timing links the top with the partitions' netlists and
# their SPEF for each instance, both modes at SS and FF; flat-ir adds the
# top's grid drop at each partition's pins to the partition's own drop.

FLAT_SIGNOFF ?= $(BUILD_DIR)/signoff
FLAT_DIR     ?= $(BUILD_DIR)/flat
FLAT_TOP_DB  ?= $(BUILD_DIR)/$(TOP_LEVEL)/results/asap7/$(TOP_LEVEL)/base/6_final.odb
FLAT_TOP_DEF ?= $(BUILD_DIR)/$(TOP_LEVEL)/final.def
FLAT_LEVELS   = --top $(FLAT_SIGNOFF)/$(TOP_LEVEL) \
                $(foreach n,0 1 2 3,--partition u_slice$(n)=$(FLAT_SIGNOFF)/$(SLICE_LEVEL)) \
                --partition u_ingest=$(FLAT_SIGNOFF)/$(INGEST_LEVEL)

.PHONY: flat-timing flat-ir flat-self-test

flat-timing:
	$(PYTHON) scripts/flat_timing.py --openroad "$(OPENROAD_EXE)" $(FLAT_LEVELS) \
	  --sdc constraints/emux.sdc --modes func shift --corners SS FF \
	  --work $(FLAT_DIR)/timing$(FLAT_SUFFIX) --threads 4 $(FLAT_ARGS)

flat-ir:
	$(PYTHON) scripts/flat_ir.py --openroad "$(OPENROAD_EXE)" $(FLAT_LEVELS) \
	  --db $(FLAT_TOP_DB) --def $(FLAT_TOP_DEF) --rails VDD VSS --volts 0.7 --limit-pct 2.5 \
	  --work $(FLAT_DIR)/ir$(FLAT_SUFFIX) --threads 4 $(FLAT_ARGS)

# Each check on a corrupted copy of its input, which it must fail.
flat-self-test:
	$(MAKE) --no-print-directory flat-timing flat-ir FLAT_ARGS=--self-test FLAT_SUFFIX=-faults

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The block's views for the integrator and the neighbor: GDS and LEF of the
# top, its Liberty model of each corner, and each level's netlist, SPEF of
# each corner and constraints of both modes. It needs the layouts and views of
# every level and their sign-off runs under FLAT_SIGNOFF, which it reads but
# does not start, and it fails if a level's sign-off run extracted another
# layout. The constraints are written on the routed layout, so that their port
# budgets find the mean clock arrival.

HANDOFF_DIR    ?= $(BUILD_DIR)/handoff
HANDOFF_LEVELS  = $(SLICE_LEVEL) $(INGEST_LEVEL) $(TOP_LEVEL)
HANDOFF_MODEL  ?= $(FLAT_DIR)/model

.PHONY: handoff handoff-model handoff-sdc datasheet-figures

handoff: handoff-model
	rm -rf $(HANDOFF_DIR)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,\
	  $(MAKE) --no-print-directory THREADS=4 LEVEL=$(level) handoff-sdc HANDOFF_MODE=$(mode) > /dev/null &&)) true
	$(PYTHON) scripts/check_pin_order.py $(BUILD_DIR)/$(TOP_LEVEL)/final.def --list $(HANDOFF_DIR)/north_pins.txt
	$(PYTHON) scripts/handoff.py --build $(BUILD_DIR) --out $(HANDOFF_DIR) --top $(TOP_LEVEL) \
	  --partitions $(SLICE_LEVEL) $(INGEST_LEVEL) --signoff $(FLAT_SIGNOFF) --model $(HANDOFF_MODEL)

# The top's model is written from the flat design with the sign-off's
# parasitics, as flat-timing links it, so that it times as sign-off does. The
# partitions' views of 'make views' stay as they are, because the top's
# layout reads them.
handoff-model:
	$(PYTHON) scripts/handoff_model.py --openroad "$(OPENROAD_EXE)" $(FLAT_LEVELS) \
	  --sdc constraints/emux.sdc --lef $(BUILD_DIR)/$(TOP_LEVEL)/views/$(TOP_DESIGN).lef --corners SS TT FF \
	  --out $(HANDOFF_MODEL) --threads 4

# Global route of the level's placement with every routing layer's capacity
# adjusted by GRT_ADJUSTMENT (0: full capacity; 0.25: the platform's), to
# show whether the flow's overflow is only against the derated capacity. The
# overflow per layer is in the log, logs/.../grt_capacity_<adjustment>.log.
GRT_ADJUSTMENT ?= 0
.PHONY: grt-capacity
grt-capacity:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_capacity.tcl \
	  RUN_LOG_NAME_STEM=grt_capacity_$(GRT_ADJUSTMENT) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT)

# The session's log is the level's logs/.../handoff_sdc_<mode>.log.
handoff-sdc:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(HANDOFF_MODE) \
	  SIGNOFF_MODE=$(HANDOFF_MODE) HANDOFF_CONSTRAINTS="$(abspath $(SDC))" \
	  HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_$(HANDOFF_MODE).sdc

# The figures of the integration datasheet, from the sign-off runs, the flat
# checks and the view checks of the build. RUN names the run in the tables.
datasheet-figures:
	$(PYTHON) scripts/datasheet_figures.py --build $(BUILD_DIR) $(if $(RUN),--run "$(RUN)") \
	  --levels $(TOP_LEVEL) $(SLICE_LEVEL) $(INGEST_LEVEL)

# ----------------------------------------------------------------------------
# View checks
# ----------------------------------------------------------------------------
# model-check times the top's port groups at every corner from the model of
# handoff-model and flat from every level's netlist and SPEF, as flat-timing
# links them. The tolerance is derived in the integration datasheet (section
# 3.4). abstract-check holds the north edge of the top's LEF to the routed DEF
# and to the neighbor's pin list.

MODEL_TOLERANCE ?= 5
VIEW_DIR        ?= $(BUILD_DIR)/view-checks

.PHONY: model-check abstract-check view-self-test

model-check:
	$(PYTHON) scripts/model_check.py --openroad "$(OPENROAD_EXE)" $(FLAT_LEVELS) \
	  --liberty $(HANDOFF_MODEL) --corners SS TT FF --tolerance $(MODEL_TOLERANCE) \
	  --work $(VIEW_DIR)/model$(VIEW_SUFFIX) --threads 4 $(VIEW_ARGS)

abstract-check:
	$(PYTHON) scripts/abstract_check.py --lef $(BUILD_DIR)/$(TOP_LEVEL)/views/$(TOP_DESIGN).lef \
	  --def $(BUILD_DIR)/$(TOP_LEVEL)/final.def --list doc/north_pins.txt \
	  --work $(VIEW_DIR)/abstract$(VIEW_SUFFIX) $(VIEW_ARGS)

# Each check on planted faults, which must fail where the unchanged inputs did not.
view-self-test:
	$(MAKE) --no-print-directory model-check abstract-check VIEW_ARGS=--self-test VIEW_SUFFIX=-faults

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from its sources to GDS, the partitions first because the top
# reads their views. The sign-off command runs on each level, then the own
# checks. Every step runs and writes a line to build/signoff/steps.tsv, and
# only a last line of SIGNOFF PASS passes a level.

SIGNOFF_OUT  := $(BUILD_DIR)/signoff
SIGNOFF_STEP  = $(PYTHON) scripts/ci_step.py --table $(SIGNOFF_OUT)/steps.tsv
LEVEL_MAKE    = $(MAKE) --no-print-directory THREADS=$(THREADS)

.PHONY: signoff layouts signoff-levels own-checks python-env

# The own checks run on a virtual environment under build/ that holds the
# Python packages of requirements.txt, so that sign-off needs none from the
# interpreter on PATH. It is made from $(PYTHON) and made again when the
# list's content changes. SIGNOFF_PYTHON may name another interpreter that
# has those packages; no environment is made then.
PYTHON_ENV     := $(BUILD_DIR)/python-env
SIGNOFF_PYTHON ?= $(PYTHON_ENV)/bin/python3

python-env:
	@if ! cmp -s requirements.txt $(PYTHON_ENV)/requirements.txt; then \
	  echo "python-env: $(PYTHON_ENV) from requirements.txt"; \
	  rm -rf $(PYTHON_ENV) && \
	  $(PYTHON) -m venv $(PYTHON_ENV) && \
	  $(PYTHON_ENV)/bin/python3 -m pip install --quiet --disable-pip-version-check -r requirements.txt && \
	  cp requirements.txt $(PYTHON_ENV)/requirements.txt; \
	fi

# A missing package or command stops the run here, before any layout starts,
# because a check that needs it would otherwise fail hours later.
signoff: $(if $(filter $(PYTHON_ENV)/%,$(SIGNOFF_PYTHON)),python-env)
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/steps.tsv
	$(SIGNOFF_PYTHON) scripts/check_prereqs.py --flow-home $(FLOW_HOME)
	$(MAKE) --no-print-directory PYTHON=$(SIGNOFF_PYTHON) layouts signoff-levels own-checks
	$(SIGNOFF_PYTHON) scripts/ci_step.py --table $(SIGNOFF_OUT)/steps.tsv --summary

# The partitions side by side, then the top on their views.
layouts:
	$(MAKE) --no-print-directory -j 2 layout-emux_slice layout-emux_ingest
	$(MAKE) --no-print-directory layout-emux

# A level's own make runs serially (-j1), so that no two flow steps of one
# level share its results folder at once.
layout-%:
	$(SIGNOFF_STEP) --name layout-$* -- $(LEVEL_MAKE) -j1 LEVEL=$* final views

# The partitions' runs side by side, since a partition's run spends most of
# its time in a few long checks, then the top, whose levels check reads the
# partitions' reports. SIGNOFF_ARGS=--record renews runs/signoff.csv after a
# change that moves the figures.
SIGNOFF_CORES ?= 15
SIDE_CORES    ?= 8

.PHONY: signoff-top signoff-partitions

signoff-levels: signoff-partitions
	$(MAKE) --no-print-directory signoff-top

signoff-top: signoff-level-emux

signoff-partitions:
	$(MAKE) --no-print-directory -j 2 signoff-level-emux_slice signoff-level-emux_ingest \
	  SIGNOFF_CORES=$(SIDE_CORES)

signoff-level-%:
	$(SIGNOFF_STEP) --name signoff-$* --last 'SIGNOFF PASS' -- \
	  signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_ARGS)

# Own checks of the released design's routed layouts: floorplan and scan on
# the placement, SLVT share and the north-edge pin order on the routed DEFs,
# then the gate-level, flat and view checks. The zero engine's monitors run on
# the RTL beside them.
own-checks:
	$(foreach level,$(SLICE_LEVEL) $(INGEST_LEVEL) $(TOP_LEVEL),\
	  $(SIGNOFF_STEP) --name floorplan-$(level) -- $(PYTHON) scripts/check_floorplan.py \
	    --level $(patsubst %_eco,%,$(level)) --def $(BUILD_DIR)/$(level)/placed.def --floorplan $(FLOORPLAN_MK);\
	  $(SIGNOFF_STEP) --name vt-$(level) -- $(PYTHON) scripts/check_vt.py $(BUILD_DIR)/$(level)/final.def;)
	$(SIGNOFF_STEP) --name pin-order -- $(PYTHON) scripts/check_pin_order.py $(BUILD_DIR)/$(TOP_LEVEL)/final.def
	$(SIGNOFF_STEP) --name scan-flush -- $(MAKE) --no-print-directory scan-flush
	$(SIGNOFF_STEP) --name reset-x -- $(MAKE) --no-print-directory reset-x
	$(SIGNOFF_STEP) --name latency -- $(MAKE) --no-print-directory latency
	$(SIGNOFF_STEP) --name zero-peak -- $(MAKE) --no-print-directory zero-peak
	$(SIGNOFF_STEP) --name cases -- $(MAKE) --no-print-directory cases
	$(SIGNOFF_STEP) --name gate-self-test -- $(MAKE) --no-print-directory gate-self-test
	$(SIGNOFF_STEP) --name flat-timing -- $(MAKE) --no-print-directory flat-timing
	$(SIGNOFF_STEP) --name flat-ir -- $(MAKE) --no-print-directory flat-ir
	$(SIGNOFF_STEP) --name flat-self-test -- $(MAKE) --no-print-directory flat-self-test
	$(SIGNOFF_STEP) --name handoff-model -- $(MAKE) --no-print-directory handoff-model
	$(SIGNOFF_STEP) --name model-check -- $(MAKE) --no-print-directory model-check
	$(SIGNOFF_STEP) --name abstract-check -- $(MAKE) --no-print-directory abstract-check
	$(SIGNOFF_STEP) --name view-self-test -- $(MAKE) --no-print-directory view-self-test

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Every step runs, pass or fail, and writes a line to build/ci/steps.tsv.
# Independent steps run side by side with four threads each.

CI_DIR  := $(BUILD_DIR)/ci
CI_STEP  = $(PYTHON) scripts/ci_step.py --table $(CI_DIR)/steps.tsv
PARTIAL  = --last 'SIGNOFF PARTIAL'
CI_MAKE  = $(MAKE) --no-print-directory THREADS=4

.PHONY: ci ci-signoff-% ci-slice ci-synth-% ci-pytest ci-cases

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j 4 ci-signoff-emux ci-signoff-emux_slice ci-signoff-emux_ingest \
	  ci-slice ci-synth-emux_ingest ci-synth-emux ci-pytest ci-cases

ci-signoff-%:
	$(CI_STEP) --name signoff-$* $(PARTIAL) -- \
	  signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff-$*

# The slice through global placement, then its checks.
ci-slice:
	$(CI_STEP) --name flow-emux_slice -- $(CI_MAKE) LEVEL=emux_slice gplace gplace-check
	$(CI_STEP) --name equiv-emux_slice -- $(CI_MAKE) LEVEL=emux_slice equiv
	$(CI_STEP) --name early-emux_slice $(PARTIAL) -- \
	  signoff run signoff/emux_slice.toml --early $(BUILD_DIR)/emux_slice/placed.def --out $(CI_DIR)/early-emux_slice
	$(CI_STEP) --name floorplan-emux_slice -- $(CI_MAKE) LEVEL=emux_slice check

# The other levels are held to their constraints on the synthesized netlist.
ci-synth-%:
	$(CI_STEP) --name synth-$* -- $(CI_MAKE) LEVEL=$* synth
	$(CI_STEP) --name early-$* $(PARTIAL) -- \
	  signoff run signoff/$*.toml --early $(BUILD_DIR)/$*/synth.v --out $(CI_DIR)/early-$*

ci-pytest:
	$(CI_STEP) --name pytest -- $(PYTHON) -m pytest -q

ci-cases:
	$(CI_STEP) --name cases -- $(MAKE) --no-print-directory cases

clean:
	rm -rf $(WORK)
