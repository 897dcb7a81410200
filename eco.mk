# release 1.1: the functional ECO on release 1.0's routed databases (eco/README.rst)
ECO_SRC = build/eco/src
ECO_SYNTH = $(CURDIR)/build/eco/synth
ECO_WORK = $(CURDIR)/build/eco/$(VARIANT)
ECO_PATCH = $(CURDIR)/build/eco/patch
ECO_TYP_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_WORK) RESULTS_DIR=$(ECO_WORK)/results LOG_DIR=$(ECO_WORK)/logs \
	REPORTS_DIR=$(ECO_WORK)/reports OBJECTS_DIR=$(ECO_WORK)/objects

.PHONY: eco-src eco-synth eco-patch eco eco-plan eco-picture

eco-src:
	bash scripts/eco_src.sh $(ECO_SRC)

# the patched RTL through the flow's own synthesis: the ECO's reference netlist (files.synth)
eco-synth: eco-src
	$(ORFS) WORK_HOME=$(ECO_SYNTH) RESULTS_DIR=$(ECO_SYNTH)/results LOG_DIR=$(ECO_SYNTH)/logs \
		REPORTS_DIR=$(ECO_SYNTH)/reports OBJECTS_DIR=$(ECO_SYNTH)/objects \
		VERILOG_FILES="$$(python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(ECO_SRC)/design.json"))["files"]))')" \
		synth

# the patch logic mapped to the kit's cells, for the ECO's plan
eco-patch:
	mkdir -p $(ECO_PATCH)
	yosys -q -l $(ECO_PATCH)/yosys.log -p "read_liberty -lib $(ECO_TYP_LIB); read_verilog -sv eco/core_reset_patch.v; hierarchy; proc; flatten; opt; techmap; opt -fast; \
		abc -liberty $(ECO_TYP_LIB) -D 8510; opt_clean -purge; stat -liberty $(ECO_TYP_LIB); \
		write_verilog -noattr $(ECO_PATCH)/patch.v; write_json $(ECO_PATCH)/patch.json"

# the plan alone, on a database given as ECO_START (default release 1.0's of the variant)
ECO_START ?= $(CURDIR)/build/$(VARIANT)/results/6_final.odb
eco-plan: eco-patch
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/core_reset_plan.tcl RUN_LOG_NAME_STEM=eco_plan \
		ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH)
	cat $(ECO_WORK)/reports/eco_core_reset_plan.rpt

# the ECO on release 1.0's database of the variant, to 6_final.odb and 6_final.gds in build/eco/VARIANT
# The edit and measurement sessions are release 1.0's own (flow/route_repair.tcl,
# flow/route_repair_plan.tcl). The floorplan check reads the global placement and revision A's
# floorplan beside the database, so links to release 1.0's stand there.
ECO_RELEASE = $(CURDIR)/build/$(VARIANT)/results
ECO_CLOSURE_ROUNDS = 2
eco:
	test -f $(ECO_RELEASE)/6_final.odb
	test -f $(ECO_PATCH)/patch.json
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)/results $(ECO_WORK)/reports $(ECO_WORK)/logs
	ln -s $(ECO_RELEASE)/6_final.odb $(ECO_WORK)/results/6_0_release.odb
	ln -s $(ECO_RELEASE)/2_floorplan.odb $(ECO_RELEASE)/3_3_place_gp.odb $(ECO_WORK)/results/
	cp $(ECO_RELEASE)/6_final.sdc $(ECO_WORK)/results/5_1_grt.sdc
	cp $(CURDIR)/build/$(VARIANT)/reports/outline.json $(ECO_WORK)/reports/
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/core_reset_plan.tcl RUN_LOG_NAME_STEM=eco_plan \
		ECO_START=$(ECO_WORK)/results/6_0_release.odb ECO_PATCH=$(ECO_PATCH)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=eco_make \
		REPAIR_INPUT=6_0_release.odb REPAIR_OUTPUT=6_1_eco.odb REPAIR_KIND=eco
	test -f $(ECO_WORK)/results/6_1_eco.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair_plan.tcl RUN_LOG_NAME_STEM=eco_measure \
		REPAIR_INPUT=6_1_eco.odb REPAIR_MEASURE_ONLY=1 REPAIR_KIND=eco
	cat $(ECO_WORK)/reports/eco_core_reset_plan.rpt $(ECO_WORK)/reports/5_2_route_repair.rpt
	cp $(ECO_WORK)/reports/5_2_route_repair.rpt $(ECO_WORK)/reports/eco_core_reset_make.rpt
	# where the patch misses setup, hold, slew or load, the closure ECO's rounds follow, as in
	# release 1.0's fill stage, from the patched database (flow/pre_fill.tcl), with no setup or
	# hold margin: they mend misses only, so that release 1.0's cells stay as released where the
	# patch meets timing (in eco-revb-4 a round run for a slew miss at the 0.1 ns setup margin
	# resized and moved two of release 1.0's buffers, which the frozen placement check failed)
	if awk '/^after .* setup WNS/ { if ($$5 < 0 || $$10 < 0) miss = 1 } \
		/^after .*slew violations/ { if ($$4 + 0 > 0 || $$7 + 0 > 0) miss = 1 } \
		/^after .*clock misses/ { if ($$4 > 0) miss = 1 } END { exit !miss }' $(ECO_WORK)/reports/eco_core_reset_make.rpt; then \
		ln -sf 6_1_eco.odb $(ECO_WORK)/results/5_2_route.odb && \
		$(ECO_ORFS) do-5_3_fillcell ROUTE_REPAIR_INPUT=6_1_eco.odb ROUTE_REPAIR_PASSES=0 ROUTE_ECO_ROUNDS=$(ECO_CLOSURE_ROUNDS) \
			ROUTE_ECO_SETUP_MARGIN=0 ROUTE_REPAIR_HOLD_MARGIN=0 && \
		cat $(ECO_WORK)/reports/5_2_route_repair.rpt && \
		cp $(ECO_WORK)/results/5_3_fillcell.odb $(ECO_WORK)/results/6_1_fill.odb; \
	else \
		cp $(ECO_WORK)/results/6_1_eco.odb $(ECO_WORK)/results/6_1_fill.odb; \
	fi
	cp $(ECO_WORK)/results/5_1_grt.sdc $(ECO_WORK)/results/6_1_fill.sdc
	cp $(ECO_WORK)/results/5_1_grt.sdc $(ECO_WORK)/results/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

# the patch's cells round the registers they serve, on the ECO's final database (runs/eco_VARIANT.png)
eco-picture:
	openroad -python scripts/eco_picture.py $(ECO_WORK)/results/6_final.odb $(ECO_WORK)/reports/eco.png 900
