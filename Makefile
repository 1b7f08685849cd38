FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
RESULTS := $(BUILD)/results/ihp-sg13g2/geneseo_trk/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/geneseo_trk/base
MODES := func shift capture mbist

# the flow's own steps run one after another even under make -j
ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) $(wildcard constraints/*.sdc) flow/config.mk
FLOORPLAN_INPUTS := flow/config.mk flow/core_size.tcl flow/pads.tcl flow/floorplan.tcl flow/tracks.tcl \
	flow/fastroute.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pad_straps.tcl $(wildcard flow/scan_swap.tcl)
GPLACE_INPUTS := flow/config.mk flow/post_global_place.tcl flow/scan_chains.tcl flow/scan_enable_tree.tcl flow/macro_buffers.tcl \
	$(wildcard flow/scan_stitch.tcl) $(wildcard constraints/*.sdc)
PLACE_INPUTS := flow/config.mk flow/check_place.tcl flow/picture.py \
	flow/buffer_chains.tcl flow/place_chains.tcl \
	$(wildcard flow/scan_stitch.tcl) $(wildcard constraints/*.sdc)

# A stage runs again only when the content of its inputs, or the stamp of the stage
# before it, has changed. Its stamp is written once it has finished cleanly.
define stage
	@mkdir -p $(BUILD)
	@hash=$$( { cat $(BUILD)/$(2).hash 2>/dev/null; for file in $(3); do echo "$$file"; cat "$$file"; done; } \
		| sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/$(1).hash; \
		$(MAKE) --no-print-directory run-$(1) && echo $$hash > $(BUILD)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan gplace place cts route eco finish clean run-synth run-floorplan run-gplace run-place run-cts \
	run-route run-eco run-finish

# every tool, Python module, kit and flow folder that the flow and the sign-off use
.PHONY: preflight
preflight:
	python3 scripts/preflight.py --pdk-root "$(PDK_ROOT)" --flow-home "$(FLOW_HOME)" --python-exe "$(PYTHON_EXE)"

synth: preflight
	$(call stage,synth,,$(SYNTH_INPUTS))

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS))

gplace: floorplan
	$(call stage,gplace,floorplan,$(GPLACE_INPUTS))

place: gplace
	$(call stage,place,gplace,$(PLACE_INPUTS))

run-synth:
	echo 'source $(CURDIR)/constraints/flow.sdc' > $(BUILD)/flow.sdc
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E '^ +[0-9]+ +[0-9.E+-]* +cells$$|Chip area' $(REPORTS)/synth_stat.txt | head -2

run-floorplan:
	$(ORFS) do-floorplan

# global placement, with the scan chains stitched and the macro output buffers in
run-gplace:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

run-place:
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-3_6_place_repair_timing
	rm -f $(RESULTS)/3_7_place_chains.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_chains.tcl RUN_LOG_NAME_STEM=3_7_place_chains
	cp $(RESULTS)/3_7_place_chains.odb $(RESULTS)/3_place.odb
	rm -f $(BUILD)/checks/*.ok
	for mode in $(MODES); do \
		CHECK_MODE=$$mode CHECK_DIR=$(CURDIR)/$(BUILD)/checks $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
			RUN_LOG_NAME_STEM=3_check_$$mode; \
		test -f $(BUILD)/checks/$$mode.ok || exit 1; \
	done
	$(PYTHON_EXE) scripts/unit_picture.py $(RESULTS)/3_place.odb $(BUILD)/3_place_units.png

# The back end runs eight threads, pinned so that its runs repeat.
BACKEND := NUM_CORES=8
CTS_INPUTS := flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/buffer_chains.tcl \
	$(wildcard constraints/*.sdc)
ROUTE_INPUTS := flow/config.mk flow/global_route.tcl flow/post_global_route.tcl flow/fastroute.tcl
ECO_INPUTS := flow/config.mk flow/eco.tcl flow/clock_balance.tcl flow/global_route.tcl flow/post_global_route.tcl $(wildcard constraints/*.sdc)
FINISH_INPUTS := flow/config.mk flow/keepout_fill.tcl scripts/fill_front_end.py
SEAL_RING := $(BUILD)/sealring.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

cts: place
	$(call stage,cts,place,$(CTS_INPUTS))

route: cts
	$(call stage,route,cts,$(ROUTE_INPUTS))

eco: route
	$(call stage,eco,route,$(ECO_INPUTS))

finish: eco
	$(call stage,finish,eco,$(FINISH_INPUTS))

run-cts:
	$(ORFS) $(BACKEND) do-cts

# Detailed routing stops after 20 rounds. In run R2 the last few hundred markers, all
# along lane state 1, stopped falling after 17 rounds, and each later round took ten
# minutes; what is left is listed and taken up by ECO.
DETAIL_ROUTE := DETAILED_ROUTE_END_ITERATION=20

run-route:
	$(ORFS) $(BACKEND) $(DETAIL_ROUTE) do-route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_routed.odb
	python3 scripts/clock_report.py $(RESULTS)/5_3_routed.odb --out $(BUILD)/clock_report/route

# The repair stage starts from the routed database as the router left it, and its result
# takes the place of 5_route.odb for the finishing steps.
run-eco:
	rm -f $(RESULTS)/5_4_eco.odb
	$(ORFS) $(BACKEND) $(DETAIL_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

# The seal ring follows the die outline of the routed database. The flow fills the
# metals, and the fill that reaches into the keep-out is taken out again; Activ,
# GatPoly and the metals still under their density go in afterwards.
run-finish:
	$(ORFS) $(BACKEND) do-finish POST_DENSITY_FILL_TCL=$(CURDIR)/flow/keepout_fill.tcl
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000.0, ($$8 - $$4) / 1000.0; exit}' $(RESULTS)/6_final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$${die% *} -rd height=$${die#* } -rd output=$(CURDIR)/$(SEAL_RING)
	$(ORFS) $(BACKEND) do-gds SEAL_GDS=$(CURDIR)/$(SEAL_RING)
	klayout -b -r scripts/fill_front_end.py -rd input=$(RESULTS)/6_final.gds -rd output=$(BUILD)/6_final_fill.gds \
		-rd def=$(RESULTS)/6_final.def -rd threads=4
	mv $(BUILD)/6_final_fill.gds $(RESULTS)/6_final.gds
	python3 scripts/clock_report.py $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --out $(BUILD)/clock_report/finish
	$(PYTHON_EXE) scripts/unit_picture.py $(RESULTS)/6_final.odb $(BUILD)/6_final_units.png

clean:
	rm -rf $(BUILD)

# continuous integration: model and check tests, the bench with coverage and
# mutants, the equivalence with release 1.1, and the flow through global placement
# with its own checks
SIGNOFF_CONFIG := signoff/geneseo_trk.toml

.PHONY: test test-model test-function test-flow signoff

test: test-model test-function test-flow equiv test-rev2

test-model:
	python3 -m pytest -q -p no:cacheprovider -m 'not gate' model tests/check_floorplan tests/gate tests/reports tests/handoff tests/equiv tests/rtl \
		tests/drc \
		tests/eco tests/eco_chains

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Global placement leaves cells off the rows and over the keep-out's edge, so the checks
# read a copy that is legalized first.
LEGALIZED := $(BUILD)/ci/3_3_legalized.odb

test-flow: gplace
	mkdir -p $(BUILD)/ci
	PLACED_INPUT=$(RESULTS)/3_3_place_gp.odb PLACED_OUTPUT=$(LEGALIZED) openroad -no_init -exit flow/legalize.tcl \
		> $(BUILD)/ci/legalize.log
	python3 scripts/check_floorplan.py --placed $(LEGALIZED)
	python3 -m pytest -q -p no:cacheprovider tests/ir
	signoff run $(SIGNOFF_CONFIG) --early $(LEGALIZED) --out build/signoff/early

# The whole sign-off on the final database, then the project's own checks. Every
# step runs even when another fails, side by side under make -j, and the last line
# lists the failures.
FINAL_NETLIST := $(RESULTS)/6_final.v
SIGNOFF_STEPS := signoff-run signoff-floorplan signoff-ir signoff-scan-description signoff-scan-enable \
	signoff-gate-scan signoff-gate-xcheck signoff-gate-mbist signoff-gate-tests signoff-wide-space

.PHONY: signoff signoff-start signoff-excerpt $(SIGNOFF_STEPS)

# the committed excerpt of a run: every check, every failing item, the worst paths per mode
signoff-excerpt: $(SIGNOFF_STEPS)
	python3 scripts/signoff_excerpt.py build/signoff/full --out build/signoff/excerpt.txt \
		--own $(foreach step,floorplan ir_mbist scan_description scan_enable gate_scan gate_xcheck gate_mbist gate_tests \
		wide_space,build/signoff/$(step).log) || touch build/signoff/excerpt.failed

# release 1.2 and revision 2, the revision's ECO running beside release 1.2's sign-off
signoff: signoff-excerpt rev2-signoff-excerpt
	@failed=$$(cd build/signoff && ls *.failed rev2/*.failed 2>/dev/null | sed 's/.failed//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; else echo "signoff: every step passed"; fi

signoff-start: preflight finish
	@mkdir -p build/signoff; rm -f build/signoff/*.failed

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run, after a change that moves its figures
signoff-run: signoff-start
	signoff run $(SIGNOFF_CONFIG) -D work=$(BUILD) -j 4 --out build/signoff/full $(SIGNOFF_ARGS) \
		|| touch build/signoff/signoff.failed

# an own check: its output kept for the excerpt, a failure marked for the last line
own = { $(2) || touch build/signoff/$(1).failed; } 2>&1 | tee build/signoff/$(1).log

signoff-floorplan: signoff-start
	$(call own,floorplan,python3 scripts/check_floorplan.py $(RESULTS)/6_final.odb)

signoff-ir: signoff-start
	$(call own,ir_mbist,python3 scripts/ir_mbist.py $(RESULTS)/6_final.odb --work build/signoff/ir_mbist)

signoff-scan-description: signoff-start
	$(call own,scan_description,python3 scripts/scan_description.py $(FINAL_NETLIST) \
		--output $(RESULTS)/scan_description.json --table build/signoff/scan_description.txt)

# the proof behind the shift-mode hold exception at scan-flop D pins
signoff-scan-enable: signoff-scan-description
	$(call own,scan_enable,python3 scripts/check_scan_enable.py $(FINAL_NETLIST) \
		--description $(RESULTS)/scan_description.json --list build/signoff/cross_domain_d_pins.txt)

signoff-gate-scan: signoff-scan-description
	$(call own,gate_scan,python3 scripts/gate_scan.py $(FINAL_NETLIST) --description $(RESULTS)/scan_description.json \
		--chains $(RESULTS)/scan_chains.json --work build/signoff/gate_scan)

signoff-gate-xcheck: signoff-start
	$(call own,gate_xcheck,python3 scripts/gate_xcheck.py $(FINAL_NETLIST) --work build/signoff/gate_xcheck)

signoff-gate-mbist: signoff-start
	$(call own,gate_mbist,python3 scripts/gate_mbist.py $(FINAL_NETLIST) --work build/signoff/gate_mbist)

signoff-gate-tests: signoff-start
	$(call own,gate_tests,GATE_NETLIST=$(CURDIR)/$(FINAL_NETLIST) GATE_CHAINS=$(CURDIR)/$(RESULTS)/scan_chains.json \
		python3 -m pytest -q -p no:cacheprovider -m gate tests/gate)

# TopMetal2 wide-line spacing (TM2.bR), which the kit's deck reports only beside a narrow line
signoff-wide-space: signoff-start
	$(call own,wide_space,$(PYTHON_EXE) scripts/check_wide_space.py $(RESULTS)/6_final.gds --top geneseo_trk)

# equivalence of the RTL with release 1.1, each clock gate taken as a load enable
EQUIV_RELEASE := 501c669

.PHONY: equiv
equiv:
	rm -rf build/equiv
	mkdir -p build/equiv/release
	git archive $(EQUIV_RELEASE) rtl | tar -x -C build/equiv/release
	python3 scripts/equiv_gating.py build/equiv/release/rtl rtl --work build/equiv

# workload power of a placed or clock-tree database before routing, typical corner
POWER_DATABASE ?= $(RESULTS)/4_cts.odb

.PHONY: power-estimate test-power
power-estimate:
	python3 scripts/power_estimate.py $(POWER_DATABASE) --out $(BUILD)/power_estimate --threads 4

test-power:
	POWER_DATABASE=$(RESULTS)/3_place.odb python3 -m pytest -q -p no:cacheprovider tests/power

# views for chip integration, each read back once by the tool that would use it
.PHONY: handoff
handoff: finish rev2-finish rev2-sources
	python3 scripts/handoff.py $(BUILD)/handoff --results $(RESULTS) --threads 4
	python3 scripts/handoff.py $(BUILD)/handoff_rev2 --results $(REV2_RESULTS) --threads 4 --name geneseo_trk_rev2 \
		--manual $(REV2)/doc/mbist.rst

# picture of the routed layout for the run records
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
	$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
		RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

.PHONY: picture
picture: finish
	$(PYTHON_EXE) flow/picture.py --size=640 $(BUILD)/6_final.png $(RESULTS)/6_final.def $(KIT_LEFS) 2> $(BUILD)/picture.log

# Revision 2: a functional ECO on the routed database of release 1.2. The frozen
# sources stay as they are, and the revision's RTL, model and bench are copies under
# build/ with the patches of eco/ applied.
REV2 := build/rev2
REV2_PATCHES := $(wildcard eco/*.patch)

.PHONY: rev2-sources
# Files whose content is unchanged are left alone, since runs may be reading them.
rev2-sources:
	rm -rf $(REV2)/next
	mkdir -p $(REV2)/next/doc
	cp -r rtl tb model $(REV2)/next/
	cp doc/mbist.rst $(REV2)/next/doc/
	for patch in $(REV2_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(REV2)/next < $$patch || exit 1; done
	for folder in rtl tb model doc; do mkdir -p $(REV2)/$$folder; rsync -rc --delete --exclude __pycache__ \
		$(REV2)/next/$$folder/ $(REV2)/$$folder/ || exit 1; done
	rm -rf $(REV2)/next

REV2_RESULTS := $(BUILD)/results/ihp-sg13g2/geneseo_trk/rev2
ORFS_REV2 := $(ORFS) FLOW_VARIANT=rev2
REV2_ECO_INPUTS := flow/config.mk flow/rev2_eco.tcl flow/rev2_procs.tcl flow/rev2_scan.tcl flow/clock_balance.tcl flow/global_route.tcl \
	flow/post_global_route.tcl scripts/rev2_chains.py $(wildcard constraints/*.sdc)

.PHONY: rev2-synth rev2-patch rev2-eco rev2-detail rev2-route rev2-finish run-rev2_synth run-rev2_patch run-rev2_eco \
	run-rev2_detail run-rev2_route run-rev2_finish

# the frozen synthesis on the patched copy
rev2-synth: synth rev2-sources
	$(call stage,rev2_synth,synth,eco/rtl.patch)

run-rev2_synth:
	$(ORFS_REV2) VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(REV2)/rtl/*.sv))" do-yosys-canonicalize do-yosys do-1_synth
	@grep -E '^ +[0-9]+ +[0-9.E+-]* +cells$$|Chip area' $(BUILD)/reports/ihp-sg13g2/geneseo_trk/rev2/synth_stat.txt | head -2

# the functional patch between the two synthesized netlists, served from release 1.2's
# routed database
rev2-patch: rev2-synth finish
	$(call stage,rev2_patch,rev2_synth,scripts/eco_patch.py $(BUILD)/finish.hash)

run-rev2_patch:
	rm -rf $(REV2)/patch
	python3 scripts/eco_patch.py --old $(RESULTS)/1_2_yosys.v --new $(REV2_RESULTS)/1_2_yosys.v \
		--start $(RESULTS)/6_final.v --out $(REV2)/patch

# The committed [frozen] table lists the start cells that the patch removes. The sign-off
# checks that it matches the patch of its run, and make rev2-frozen writes it again.
REV2_FROZEN := signoff/geneseo_trk_rev2.frozen.toml
REV2_START := $$work/results/ihp-sg13g2/geneseo_trk/base/6_final.odb

.PHONY: rev2-frozen
rev2-frozen:
	python3 scripts/rev2_frozen.py $(REV2)/patch/eco_patch.tcl --start '$(REV2_START)' --out $(REV2_FROZEN)

rev2-eco: rev2-patch
	$(call stage,rev2_eco,rev2_patch,$(REV2_ECO_INPUTS))

# the patch, placement, scan, clocks, repair and global route, up to the new guides
run-rev2_eco:
	mkdir -p $(REV2_RESULTS)
	cp $(RESULTS)/6_final.odb $(REV2_RESULTS)/5_4_start.odb
	rm -f $(REV2_RESULTS)/5_4_eco_groute.odb $(REV2_RESULTS)/scan_insertions.txt
	ECO_PATCH=$(CURDIR)/$(REV2)/patch/eco_patch.tcl $(ORFS_REV2) $(BACKEND) run \
		RUN_SCRIPT=$(CURDIR)/flow/rev2_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(REV2_RESULTS)/5_4_eco_groute.odb
	python3 scripts/rev2_chains.py $(RESULTS)/scan_chains.json $(REV2_RESULTS)/scan_insertions.txt \
		--out $(REV2_RESULTS)/scan_chains.json

rev2-detail: rev2-eco
	$(call stage,rev2_detail,rev2_eco,flow/config.mk flow/rev2_route.tcl flow/rev2_procs.tcl)

rev2-route: rev2-detail
	$(call stage,rev2_route,rev2_detail,flow/config.mk flow/rev2_route.tcl flow/rev2_repair.tcl flow/rev2_procs.tcl \
		flow/clock_balance.tcl)

# Detailed routing, antenna repair and the filler cells, in a session of their own; its
# database and extracted wires are kept (5_4_eco_routed*), so that the repair rounds can run
# again without it. Then up to three rounds of repair on the extracted wires, each routed
# again in a session of its own.
REV2_ROUTE = $(ORFS_REV2) $(BACKEND) $(DETAIL_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/rev2_route.tcl
REV2_ROUTED := 5_route.odb:5_4_eco_routed.odb 5_route.sdc:5_4_eco_routed.sdc 5_4_eco_slow.spef:5_4_eco_routed_slow.spef \
	5_4_eco_fast.spef:5_4_eco_routed_fast.spef 5_4_eco.spef:5_4_eco_routed.spef
run-rev2_detail:
	rm -f $(REV2_RESULTS)/5_route.odb $(REV2_RESULTS)/5_4_eco_routed.odb
	ECO_ROUTE_INPUT=5_4_eco_groute.odb $(REV2_ROUTE) RUN_LOG_NAME_STEM=5_4_eco_route
	test -f $(REV2_RESULTS)/5_route.odb
	cd $(REV2_RESULTS) && for pair in $(REV2_ROUTED); do cp $${pair%:*} $${pair#*:} || exit 1; done

run-rev2_route:
	cd $(REV2_RESULTS) && for pair in $(REV2_ROUTED); do cp $${pair#*:} $${pair%:*} || exit 1; done
	rm -f $(REV2_RESULTS)/5_4_eco_repair.txt
	for round in 1 2 3; do \
		$(ORFS_REV2) $(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/rev2_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair_$$round \
			|| exit 1; \
		grep -q '^repaired' $(REV2_RESULTS)/5_4_eco_repair.txt || break; \
		ECO_ROUTE_INPUT=5_4_eco_repair_groute.odb $(REV2_ROUTE) RUN_LOG_NAME_STEM=5_4_eco_route_$$round || exit 1; \
	done
	cat $(REV2_RESULTS)/5_4_eco_repair.txt

rev2-finish: rev2-route
	$(call stage,rev2_finish,rev2_route,$(FINISH_INPUTS))

REV2_SEAL_RING := $(BUILD)/rev2_sealring.gds

run-rev2_finish:
	$(ORFS_REV2) $(BACKEND) do-finish POST_DENSITY_FILL_TCL=$(CURDIR)/flow/keepout_fill.tcl
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000.0, ($$8 - $$4) / 1000.0; exit}' $(REV2_RESULTS)/6_final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$${die% *} -rd height=$${die#* } -rd output=$(CURDIR)/$(REV2_SEAL_RING)
	$(ORFS_REV2) $(BACKEND) do-gds SEAL_GDS=$(CURDIR)/$(REV2_SEAL_RING)
	klayout -b -r scripts/fill_front_end.py -rd input=$(REV2_RESULTS)/6_final.gds -rd output=$(BUILD)/rev2_6_final_fill.gds \
		-rd def=$(REV2_RESULTS)/6_final.def -rd threads=4
	mv $(BUILD)/rev2_6_final_fill.gds $(REV2_RESULTS)/6_final.gds
	python3 scripts/clock_report.py $(REV2_RESULTS)/6_final.odb --spef $(REV2_RESULTS)/6_final.spef \
		--out $(BUILD)/clock_report/rev2
	$(PYTHON_EXE) scripts/unit_picture.py $(REV2_RESULTS)/6_final.odb $(BUILD)/rev2_6_final_units.png

# sign-off of revision 2, with the own checks on its final netlist, beside release 1.2's
REV2_CONFIG := signoff/geneseo_trk_rev2.toml
REV2_NETLIST := $(REV2_RESULTS)/6_final.v
REV2_SIGNOFF := build/signoff/rev2
REV2_STEPS := rev2-signoff-run rev2-signoff-floorplan rev2-signoff-ir rev2-signoff-scan-description \
	rev2-signoff-scan-enable rev2-signoff-gate-scan rev2-signoff-gate-xcheck rev2-signoff-gate-mbist \
	rev2-signoff-gate-tests rev2-signoff-clock rev2-signoff-frozen-list rev2-signoff-wide-space
# the core_clk register spread at the slow corner of the database that the ECO starts from, which the
# new sinks must not widen: main's, with the core ring 5 um apart, in run P21 (release 1.2's, run P19: 1.3292)
REV2_MAX_SKEW := 1.3246
# checks that the sign-off of revision 2 runs side by side; 'make rev2-signoff SIGNOFF_JOBS=8' when
# nothing else runs (the verdict does not depend on it)
SIGNOFF_JOBS ?= 4

.PHONY: rev2-signoff rev2-signoff-start rev2-signoff-excerpt $(REV2_STEPS)

rev2-own = { $(2) || touch $(REV2_SIGNOFF)/$(1).failed; } 2>&1 | tee $(REV2_SIGNOFF)/$(1).log

rev2-signoff-start: preflight rev2-finish
	@mkdir -p $(REV2_SIGNOFF); rm -f $(REV2_SIGNOFF)/*.failed

rev2-signoff-run: rev2-signoff-start
	signoff run $(REV2_CONFIG) -D work=$(BUILD) -j $(SIGNOFF_JOBS) --out $(REV2_SIGNOFF)/full $(SIGNOFF_ARGS) \
		|| touch $(REV2_SIGNOFF)/signoff.failed

rev2-signoff-floorplan: rev2-signoff-start
	$(call rev2-own,floorplan,python3 scripts/check_floorplan.py $(REV2_RESULTS)/6_final.odb)

rev2-signoff-ir: rev2-signoff-start
	$(call rev2-own,ir_mbist,python3 scripts/ir_mbist.py $(REV2_RESULTS)/6_final.odb --work $(REV2_SIGNOFF)/ir_mbist)

rev2-signoff-scan-description: rev2-signoff-start
	$(call rev2-own,scan_description,python3 scripts/scan_description.py $(REV2_NETLIST) \
		--output $(REV2_RESULTS)/scan_description.json --table $(REV2_SIGNOFF)/scan_description.txt)

rev2-signoff-scan-enable: rev2-signoff-scan-description
	$(call rev2-own,scan_enable,python3 scripts/check_scan_enable.py $(REV2_NETLIST) \
		--description $(REV2_RESULTS)/scan_description.json --list $(REV2_SIGNOFF)/cross_domain_d_pins.txt)

rev2-signoff-gate-scan: rev2-signoff-scan-description
	$(call rev2-own,gate_scan,python3 scripts/gate_scan.py $(REV2_NETLIST) --description $(REV2_RESULTS)/scan_description.json \
		--chains $(REV2_RESULTS)/scan_chains.json --work $(REV2_SIGNOFF)/gate_scan)

rev2-signoff-gate-xcheck: rev2-signoff-start
	$(call rev2-own,gate_xcheck,python3 scripts/gate_xcheck.py $(REV2_NETLIST) --work $(REV2_SIGNOFF)/gate_xcheck)

rev2-signoff-gate-mbist: rev2-signoff-start
	$(call rev2-own,gate_mbist,python3 scripts/gate_mbist.py $(REV2_NETLIST) --manual $(REV2)/doc/mbist.rst \
		--work $(REV2_SIGNOFF)/gate_mbist)

rev2-signoff-gate-tests: rev2-signoff-start
	$(call rev2-own,gate_tests,GATE_NETLIST=$(CURDIR)/$(REV2_NETLIST) GATE_CHAINS=$(CURDIR)/$(REV2_RESULTS)/scan_chains.json \
		GATE_MANUAL=$(CURDIR)/$(REV2)/doc/mbist.rst python3 -m pytest -q -p no:cacheprovider -m gate tests/gate)

rev2-signoff-clock: rev2-signoff-start
	$(call rev2-own,clock_limit,python3 scripts/clock_limit.py $(BUILD)/clock_report/rev2/clock_report.csv \
		--clock core_clk --group registers --corner slow --max-skew $(REV2_MAX_SKEW))

rev2-signoff-frozen-list: rev2-signoff-start
	$(call rev2-own,frozen_list,python3 scripts/rev2_frozen.py $(REV2)/patch/eco_patch.tcl --start '$(REV2_START)' \
		--out $(REV2_SIGNOFF)/frozen.toml && diff $(REV2_FROZEN) $(REV2_SIGNOFF)/frozen.toml)

rev2-signoff-wide-space: rev2-signoff-start
	$(call rev2-own,wide_space,$(PYTHON_EXE) scripts/check_wide_space.py $(REV2_RESULTS)/6_final.gds --top geneseo_trk)

rev2-signoff-excerpt: $(REV2_STEPS)
	python3 scripts/signoff_excerpt.py $(REV2_SIGNOFF)/full --out $(REV2_SIGNOFF)/excerpt.txt \
		--own $(foreach step,floorplan ir_mbist scan_description scan_enable gate_scan gate_xcheck gate_mbist gate_tests \
		clock_limit frozen_list wide_space,$(REV2_SIGNOFF)/$(step).log) || touch $(REV2_SIGNOFF)/excerpt.failed

rev2-signoff: rev2-signoff-excerpt
	@failed=$$(cd $(REV2_SIGNOFF) && ls *.failed 2>/dev/null | sed 's/.failed//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "rev2-signoff: failed: $$failed"; exit 1; else echo "rev2-signoff: every step passed"; fi

# revision 2's model tests and bench on the patched copy
.PHONY: test-rev2
test-rev2: rev2-sources
	cd $(REV2) && python3 -m pytest -q -p no:cacheprovider model
	signoff run $(REV2_CONFIG) --only lock,design,bench -j 4 --out build/signoff/rev2-function
