FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
RESULTS := $(FLOW_DIR)/results
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs

OPENROAD := openroad -no_init -exit
YOSYS := yosys
RTL := $(shell jq -r '.files[]' $(DESIGN_JSON))
SDC := $(wildcard constraints/*.sdc)
CONFIG := flow/config.tcl
CONFIG_BACK := flow/config.tcl flow/config_back.tcl

export FLOW_DIR DESIGN_JSON

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn ir place check check-faults early clean FORCE

all: place

stitch: $(RESULTS)/3_2_scan_stitch.odb

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
pdn: $(RESULTS)/2_2_pdn.odb
ir: $(FLOW_DIR)/reports/ir_VDD.csv
place: $(RESULTS)/3_3_place_dp.odb

# A stamp holds the hashes of its stage's inputs and is rewritten only when they change, so a
# stage is redone when the content of its inputs changes, whatever their dates.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run a stage script with its log
define stage
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

# synthesis, which reads only the top and the sources from the design description
$(STAMPS)/synth.sha: $(RTL) flow/synth.tcl flow/cells/ipf_clock_gate.v $(CONFIG) FORCE
	@mkdir -p $(@D)
	@{ jq -c '[.top, .files]' $(DESIGN_JSON); sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# floorplan, power grid and its drop estimate
$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.v flow/floorplan.tcl $(CONFIG)
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(STAMPS)/pdn.sha: $(RESULTS)/2_1_floorplan.odb flow/pdn.tcl $(CONFIG)
$(RESULTS)/2_2_pdn.odb: $(STAMPS)/pdn.sha
	$(call stage,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

$(STAMPS)/ir.sha: $(RESULTS)/2_2_pdn.odb flow/ir_estimate.tcl $(CONFIG)
$(FLOW_DIR)/reports/ir_VDD.csv: $(STAMPS)/ir.sha
	$(call stage,2_2_ir,$(OPENROAD) flow/ir_estimate.tcl)

# scan and placement
$(STAMPS)/scan_replace.sha: $(RESULTS)/2_2_pdn.odb flow/scan_replace.tcl $(CONFIG)
$(RESULTS)/2_3_scan.odb: $(STAMPS)/scan_replace.sha
	$(call stage,2_3_scan_replace,$(OPENROAD) flow/scan_replace.tcl)

$(STAMPS)/place_global.sha: $(RESULTS)/2_3_scan.odb flow/place_global.tcl $(SDC) $(CONFIG)
$(RESULTS)/3_1_place_gp.odb: $(STAMPS)/place_global.sha
	$(call stage,3_1_place_global,$(OPENROAD) flow/place_global.tcl)

$(STAMPS)/scan_stitch.sha: $(RESULTS)/3_1_place_gp.odb flow/scan_stitch.tcl $(CONFIG)
$(RESULTS)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call stage,3_2_scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(STAMPS)/place_detail.sha: $(RESULTS)/3_2_scan_stitch.odb flow/place_detail.tcl $(SDC) $(CONFIG)
$(RESULTS)/3_3_place_dp.odb: $(STAMPS)/place_detail.sha
	$(call stage,3_3_place_detail,$(OPENROAD) flow/place_detail.tcl)

# own floorplan and scan check, and sign-off's early checks on the placed database
check: $(RESULTS)/3_3_place_dp.odb
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(RESULTS)/3_3_place_dp.odb
	signoff run signoff/ipf.toml --early $(RESULTS)/3_3_place_dp.odb --out $(FLOW_DIR)/signoff_early

clean:
	rm -rf $(FLOW_DIR)

# the floorplan check must fail on a database with planted faults
check-faults: $(RESULTS)/3_3_place_dp.odb
	$(OPENROAD) tests/cases/floorplan_faults.tcl
	! DB=$(RESULTS)/floorplan_faults.odb $(OPENROAD) scripts/check_floorplan.tcl

# continuous integration: the bench, the flow through detailed placement,
# sign-off's early checks and the floorplan check with its planted faults
ci:
	scripts/ci.sh

# the Murphi models, outside continuous integration
model:
	$(MAKE) -C model/murphi model

# the README's picture of the placed design, made by klayout from the placed DEF
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
picture: $(RESULTS)/3_3_place_dp.odb
	DB=$< DEF=$(RESULTS)/3_3_place_dp.def $(OPENROAD) scripts/write_def.tcl > $(LOGS)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/3_3_place_dp.def doc/ipf_placed.png $(PICTURE_LEFS) >> $(LOGS)/picture.log 2>&1

# the README's picture of the routed design, made by klayout from the final GDS
picture-routed: $(RESULTS)/final.gds
	$(PYTHON_EXE) scripts/routed_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp doc/ipf_routed.png \
		> $(LOGS)/picture_routed.log 2>&1

# clock tree, routing, ECO and finishing
.PHONY: cts grt route eco final gds views skew skew-faults synchronizers bist-gate bist-faults signoff base-signoff picture-routed
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_3_eco.odb
final: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds

$(STAMPS)/cts.sha: $(RESULTS)/3_3_place_dp.odb flow/cts.tcl flow/netlist.tcl flow/scan_order.tcl $(SDC) $(CONFIG_BACK)
$(RESULTS)/4_1_cts.odb: $(STAMPS)/cts.sha
	$(call stage,4_1_cts,$(OPENROAD) flow/cts.tcl)

$(STAMPS)/hold.sha: $(RESULTS)/4_1_cts.odb flow/hold.tcl $(SDC) $(CONFIG_BACK)
$(RESULTS)/4_cts.odb: $(STAMPS)/hold.sha
	$(call stage,4_2_hold,$(OPENROAD) flow/hold.tcl)

$(STAMPS)/skew.sha: $(RESULTS)/4_cts.odb flow/skew.tcl flow/skew_step.tcl flow/synchronizers.tcl flow/netlist.tcl flow/parasitics.tcl $(SDC) $(CONFIG_BACK)
$(RESULTS)/4_3_skew.odb: $(STAMPS)/skew.sha
	$(call stage,4_3_skew,$(OPENROAD) flow/skew.tcl)

$(STAMPS)/grt.sha: $(RESULTS)/4_3_skew.odb flow/route_global.tcl flow/hold_branch.tcl flow/netlist.tcl flow/parasitics.tcl $(SDC) $(CONFIG_BACK)
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(call stage,5_1_grt,$(OPENROAD) flow/route_global.tcl)

# the detailed router's result may depend on its thread count, so the closing run's count is kept
ROUTE_THREADS ?= 11
$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb flow/route_detail.tcl $(CONFIG_BACK)
$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sha
	$(call stage,5_2_route,env FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route_detail.tcl)
$(RESULTS)/5_2_route.spef: $(RESULTS)/5_2_route.odb

$(STAMPS)/eco.sha: $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.spef flow/eco.tcl flow/skew_step.tcl flow/netlist.tcl $(SDC) $(CONFIG_BACK)
$(RESULTS)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(call stage,5_3_eco,$(OPENROAD) flow/eco.tcl)

$(STAMPS)/final.sha: $(RESULTS)/5_3_eco.odb flow/finish.tcl $(SDC) $(CONFIG_BACK)
$(RESULTS)/final.odb: $(STAMPS)/final.sha
	$(call stage,6_final,$(OPENROAD) flow/finish.tcl)
$(RESULTS)/final.def $(RESULTS)/final.spef: $(RESULTS)/final.odb

# GDS by klayout from the final DEF and the cells' layouts; the fakeram macros have no
# layout and stay empty. The technology file's LEF paths count from the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(STAMPS)/gds.sha: $(RESULTS)/final.def
$(RESULTS)/final.gds: $(STAMPS)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(RESULTS)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(RESULTS)
	$(call stage,6_gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ipf \
		-rd in_def=$(RESULTS)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(RESULTS)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

# hand-off views; each Liberty corner is written in a session of its own
VIEWS := $(RESULTS)/views
views: $(VIEWS)/ipf.gds $(VIEWS)/ipf.v $(VIEWS)/ipf.lef $(VIEWS)/ipf.spef $(VIEWS)/ipf.sdc \
	$(foreach mode,func shift bist,$(VIEWS)/ipf_$(mode).sdc) $(VIEWS)/ipf_slow.lib $(VIEWS)/ipf_typical.lib $(VIEWS)/ipf_fast.lib

$(STAMPS)/views.sha: $(RESULTS)/final.odb $(RESULTS)/final.spef flow/views.tcl $(SDC) $(CONFIG_BACK)
$(VIEWS)/ipf.v: $(STAMPS)/views.sha
	$(call stage,7_views,$(OPENROAD) flow/views.tcl)
$(VIEWS)/ipf.lef $(VIEWS)/ipf.spef $(VIEWS)/ipf.sdc $(foreach mode,func shift bist,$(VIEWS)/ipf_$(mode).sdc): $(VIEWS)/ipf.v

$(STAMPS)/liberty.sha: $(RESULTS)/final.odb $(RESULTS)/final.spef flow/view_liberty.tcl $(SDC) $(CONFIG_BACK)
$(VIEWS)/ipf_slow.lib: $(STAMPS)/liberty.sha
	$(call stage,7_liberty_slow,env CORNER=slow $(OPENROAD) flow/view_liberty.tcl)
$(VIEWS)/ipf_typical.lib: $(VIEWS)/ipf_slow.lib
	$(call stage,7_liberty_typical,env CORNER=typical $(OPENROAD) flow/view_liberty.tcl)
$(VIEWS)/ipf_fast.lib: $(VIEWS)/ipf_typical.lib
	$(call stage,7_liberty_fast,env CORNER=fast $(OPENROAD) flow/view_liberty.tcl)

$(VIEWS)/ipf.gds: $(RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# core clock skew over every clk sink, and the check failing on the placed database, which has no tree
skew: $(RESULTS)/final.odb
	DB=$< $(OPENROAD) scripts/clock_skew.tcl

skew-faults: $(RESULTS)/3_3_place_dp.odb
	! DB=$< $(OPENROAD) scripts/clock_skew.tcl

# each synchronizer stage beside its next one
synchronizers: $(RESULTS)/final.odb
	DB=$< $(OPENROAD) scripts/check_synchronizers.tcl

# BIST in gate simulation on the final netlist, and the same check failing when its planted fault plants nothing
bist-gate: $(RESULTS)/final.odb
	DB=$< scripts/bist_gate.sh

bist-faults: $(RESULTS)/final.odb
	DB=$< tests/cases/bist_gate_faults.sh

# the expander's destination windows on the RTL, from random start values and in four-state simulation
.PHONY: expand-wait
expand-wait:
	scripts/rtl_case.sh expand_wait

# the fill's source search when no old-enough head is looked up, and the bench's planted fault
.PHONY: source-fallback source-fallback-faults
source-fallback:
	scripts/rtl_case.sh source_fallback
source-fallback-faults:
	tests/cases/source_fallback_faults.sh

# sign-off and the project's own checks, from a rebuild through GDS and the views: the base design and release 1.3,
# the ECO on it. With make -j2 the base's sign-off runs while the ECO's stages are built.
signoff: base-signoff eco-signoff
base-signoff: $(RESULTS)/final.gds views
	scripts/signoff.sh

# release 1.3: release 1.2's functional ECO on the base's final database. The base design above is rebuilt as it
# was; the patches in eco/ go to a copy of the RTL, bench and model, and the ECO's own stages write to build/eco.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_RESULTS := $(ECO_DIR)/results
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(RTL) tb/ipf_tb.sv model/ipf_model_pkg.sv
ECO_VIEWS := $(ECO_RESULTS)/views
ECO_ENV := env FLOW_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DIR)/design.json

.PHONY: eco-source eco-synth eco-route eco-final eco-gds eco-views eco-signoff eco-picture-routed
eco-source: $(ECO_DIR)/design.json
eco-synth: $(ECO_RESULTS)/1_synth.v
eco-route: $(ECO_RESULTS)/5_3_eco.odb
eco-final: $(ECO_RESULTS)/final.odb
eco-gds: $(ECO_RESULTS)/final.gds
eco-views: $(ECO_VIEWS)/ipf.gds $(ECO_VIEWS)/ipf.v $(ECO_VIEWS)/ipf.lef $(ECO_VIEWS)/ipf.spef $(ECO_VIEWS)/ipf.sdc \
	$(foreach mode,func shift bist,$(ECO_VIEWS)/ipf_$(mode).sdc) $(ECO_VIEWS)/ipf_slow.lib $(ECO_VIEWS)/ipf_typical.lib \
	$(ECO_VIEWS)/ipf_fast.lib

$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "eco $(1): $(2)"
	@$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
endef

# the patched copy, and a design description whose sources point into it; the macros' models are not patched
$(ECO_STAMPS)/source.sha: $(ECO_COPIED) $(ECO_PATCHES) eco/design.jq
$(ECO_DIR)/design.json: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	jq --arg source $(ECO_SOURCE) --arg copied "$(ECO_COPIED)" -f eco/design.jq $(ECO_SOURCE)/design.json > $@

# the patched RTL synthesized afresh, for sign-off's equivalence of the ECO's netlist
$(addprefix $(ECO_SOURCE)/,$(RTL)): $(ECO_DIR)/design.json ;
$(ECO_STAMPS)/synth.sha: $(ECO_DIR)/design.json $(addprefix $(ECO_SOURCE)/,$(RTL)) flow/synth.tcl \
	flow/cells/ipf_clock_gate.v $(CONFIG)
$(ECO_RESULTS)/1_synth.v: $(ECO_STAMPS)/synth.sha
	$(call eco_stage,1_synth,$(ECO_ENV) $(YOSYS) -c flow/synth.tcl)

# the change on the frozen final database, then the frozen design's own finishing, GDS and views
$(ECO_STAMPS)/eco.sha: $(RESULTS)/final.odb $(RESULTS)/final.spef eco/release_1_2.tcl $(SDC) $(CONFIG_BACK)
$(ECO_RESULTS)/5_3_eco_placed.odb: $(ECO_STAMPS)/eco.sha
	$(call eco_stage,5_3_eco,$(ECO_ENV) START_DB=$(RESULTS)/final.odb $(OPENROAD) eco/release_1_2.tcl)
$(ECO_RESULTS)/5_3_eco_nets.txt: $(ECO_RESULTS)/5_3_eco_placed.odb

$(ECO_STAMPS)/eco_route.sha: $(ECO_RESULTS)/5_3_eco_placed.odb $(ECO_RESULTS)/5_3_eco_nets.txt eco/route.tcl $(CONFIG_BACK)
# each round that leaves markers names the held nets beside them, and the next round routes those again too
$(ECO_RESULTS)/5_3_eco.odb: $(ECO_STAMPS)/eco_route.sha
	@mkdir -p $(ECO_LOGS)
	@rm -f $@ $(ECO_RESULTS)/5_3_eco_neighbours.txt
	@for round in 1 2 3; do \
		test -f $@ && break; \
		echo "eco 5_3_eco_route round $$round: $(ECO_ENV) $(OPENROAD) eco/route.tcl"; \
		$(ECO_ENV) $(OPENROAD) eco/route.tcl > $(ECO_LOGS)/5_3_eco_route_$$round.log 2>&1 || \
			{ tail -20 $(ECO_LOGS)/5_3_eco_route_$$round.log; exit 1; }; \
	done; test -f $@

$(ECO_STAMPS)/final.sha: $(ECO_RESULTS)/5_3_eco.odb flow/finish.tcl $(SDC) $(CONFIG_BACK)
$(ECO_RESULTS)/final.odb: $(ECO_STAMPS)/final.sha
	$(call eco_stage,6_final,$(ECO_ENV) $(OPENROAD) flow/finish.tcl)
$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.spef: $(ECO_RESULTS)/final.odb

$(ECO_STAMPS)/gds.sha: $(ECO_RESULTS)/final.def
$(ECO_RESULTS)/final.gds: $(ECO_STAMPS)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_RESULTS)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO_RESULTS)
	$(call eco_stage,6_gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ipf \
		-rd in_def=$(ECO_RESULTS)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(ECO_RESULTS)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

$(ECO_STAMPS)/views.sha: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.spef flow/views.tcl $(SDC) $(CONFIG_BACK)
$(ECO_VIEWS)/ipf.v: $(ECO_STAMPS)/views.sha
	$(call eco_stage,7_views,$(ECO_ENV) $(OPENROAD) flow/views.tcl)
$(ECO_VIEWS)/ipf.lef $(ECO_VIEWS)/ipf.spef $(ECO_VIEWS)/ipf.sdc $(foreach mode,func shift bist,$(ECO_VIEWS)/ipf_$(mode).sdc): \
	$(ECO_VIEWS)/ipf.v

$(ECO_STAMPS)/liberty.sha: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.spef flow/view_liberty.tcl $(SDC) $(CONFIG_BACK)
$(ECO_VIEWS)/ipf_slow.lib: $(ECO_STAMPS)/liberty.sha
	$(call eco_stage,7_liberty_slow,$(ECO_ENV) CORNER=slow $(OPENROAD) flow/view_liberty.tcl)
$(ECO_VIEWS)/ipf_typical.lib: $(ECO_VIEWS)/ipf_slow.lib
	$(call eco_stage,7_liberty_typical,$(ECO_ENV) CORNER=typical $(OPENROAD) flow/view_liberty.tcl)
$(ECO_VIEWS)/ipf_fast.lib: $(ECO_VIEWS)/ipf_typical.lib
	$(call eco_stage,7_liberty_fast,$(ECO_ENV) CORNER=fast $(OPENROAD) flow/view_liberty.tcl)

$(ECO_VIEWS)/ipf.gds: $(ECO_RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the routed picture of the README, from release 1.3's GDS
eco-picture-routed: $(ECO_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/routed_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp doc/ipf_routed.png \
		> $(ECO_LOGS)/picture_routed.log 2>&1

# timing at the changed registers on the ECO's extracted parasitics
$(ECO_STAMPS)/report.sha: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.spef eco/report.tcl $(SDC) $(CONFIG_BACK)
$(ECO_DIR)/reports/eco_endpoints.rpt: $(ECO_STAMPS)/report.sha
	$(call eco_stage,eco_report,$(ECO_ENV) $(OPENROAD) eco/report.tcl)

# the ECO's sign-off and the project's own checks on its database
eco-signoff: $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/1_synth.v eco-views $(ECO_DIR)/reports/eco_endpoints.rpt
	$(ECO_ENV) SIGNOFF_CONFIG=signoff/ipf_eco.toml SOURCE_DIR=$(ECO_SOURCE) scripts/signoff.sh
