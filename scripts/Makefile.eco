# ECO revision sources

# The frozen design stays in rtl/, tb/, model/ and tests/. The ECO revision is those folders with
# every patch in eco/ applied, in a copy under build/.
ECO_TREE ?= build/eco/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-tree eco-synth eco-patch eco-route eco-repair eco-final

# Copy the frozen sources and apply the patches
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb model tests constraints models $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-tree: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_TREE) <$$patch || exit 1; \
	done
	@echo "eco-tree: $(ECO_TREE) holds the ECO revision ($(words $(ECO_PATCHES)) patches)"

# ECO revision layout
# The ECO variant starts from the base variant's routed database, 5_route.odb of the hold ECO
# stage. It holds the same cells and wires as 6_final.odb, which the final report copies from it
# after a global_connect, so the ECO variant can run the flow's own finishing stage on its copy.
ECO_VARIANT ?= trp_eco
ECO_CORES ?= 8
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_BASE_STAMP ?= $(FLOW_STAMPS)/eco.done
ECO_BASE_FINAL_STAMP ?= $(FLOW_STAMPS)/final.done
ECO_RESULTS = $(FLOW_WORK)/results/asap7/trp/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/trp/$(ECO_VARIANT)
ECO_STAMPS = $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_KEEP ?= build/eco/keep
ECO_PATCH_RTL = eco/trp_starvation_patch.sv
ECO_PATCH_MAP = eco/trp_starvation_patch.map
# The patch is mapped with the kit's small-drive cells too, which the flow leaves out, because its
# area must fit the utilization band. The patch stage's repair sizes up any of them that are too weak.
ECO_PATCH_DONT_USE = SDF* ICG* DFFHQx4_ASAP7_75t_*
ECO_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

eco_flow_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) \
  OPEN_WARPS=$(OPEN_WARPS) DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(ECO_CORES)
# The sources are listed by the shell, because make expands a recipe before its first line makes them.
eco_synth = TMPDIR=/tmp $(call eco_flow_make,$(1)) VERILOG_FILES="$$(ls $(abspath $(2))/*.sv | tr '\n' ' ')" \
  yosys-dependencies do-yosys-canonicalize do-yosys do-1_synth

eco-synth: $(ECO_STAMPS)/synth.done
eco-patch: $(ECO_STAMPS)/patch.done
eco-route: $(ECO_STAMPS)/route.done
eco-repair: $(ECO_STAMPS)/repair.done
eco-final: $(ECO_STAMPS)/final.done

# Hash the ECO stages
$(ECO_STAMPS)/synth.hash: flow-force
	@scripts/stage_hash.sh $@ "$(OPEN_WARPS) $(FLOW_DONT_USE)" flow/config.mk:Design flow/config.mk:Synthesis \
	  $(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES) constraints/trp_flow.sdc constraints/trp_func.sdc scripts/Makefile.eco

$(ECO_STAMPS)/patch.hash: $(ECO_STAMPS)/synth.hash $(ECO_BASE_STAMP) flow-force
	@scripts/stage_hash.sh $@ "$(ECO_BASE_RESULTS)" $< flow/eco_patch_read.tcl scripts/eco_patch.py scripts/eco_netlist.py \
	  flow/eco_patch_synth.tcl $(ECO_PATCH_RTL) $(ECO_PATCH_MAP) flow/eco_patch.tcl \
	  $(ECO_BASE_RESULTS)/5_route.odb $(ECO_BASE_RESULTS)/5_route.sdc

$(ECO_STAMPS)/route.hash: $(ECO_STAMPS)/patch.hash flow-force
	@scripts/stage_hash.sh $@ "" $< flow/config.mk:Routing $(ECO_INPUTS) flow/eco_patch_route.tcl flow/eco_setup.tcl flow/eco_swap.tcl

$(ECO_STAMPS)/repair.hash: $(ECO_STAMPS)/route.hash flow-force
	@scripts/stage_hash.sh $@ "" $< flow/eco_repair_pick.tcl flow/eco_repair.tcl

$(ECO_STAMPS)/final.hash: $(ECO_STAMPS)/repair.hash flow-force
	@scripts/stage_hash.sh $@ "" $< $(FINAL_INPUTS)

# Synthesize the ECO revision, and the base revision with the changed modules' signals kept
# The kept netlist names every signal of the modules that the patches change. The patch script
# finds the database nets of the base signals that its map names through it.
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash
	$(MAKE) --no-print-directory eco-tree
	rm -rf $(ECO_KEEP)
	mkdir -p $(ECO_KEEP)/base
	@for file in rtl/*.sv; do \
	  name=$$(basename $$file); \
	  if cmp -s $$file $(ECO_TREE)/rtl/$$name; then \
	    cp $$file $(ECO_KEEP)/base/$$name; \
	  else \
	    echo "eco-synth: keeping the signals of $$name"; \
	    sed -E 's/^(\s*)logic\b/\1(* keep *) logic/' $$file >$(ECO_KEEP)/base/$$name; \
	  fi; \
	done
	rm -f $(ECO_RESULTS)/clock_period.txt
	$(call eco_synth,$(ECO_VARIANT),$(ECO_TREE)/rtl)
	$(call eco_synth,$(ECO_VARIANT)_keep_base,$(ECO_KEEP)/base)
	touch $@

# Compute the patch, apply it to a copy of the base database and route its nets globally
# The downsizing times the base nets on the base's final parasitics.
$(ECO_STAMPS)/patch.done: $(ECO_STAMPS)/patch.hash $(ECO_STAMPS)/synth.done $(ECO_BASE_FINAL_STAMP)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_RESULTS)/patch
	rm -f $(ECO_RESULTS)/5_1_grt.odb $(ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_4_patch_plan.txt
	cp $(ECO_BASE_RESULTS)/5_route.odb $(ECO_RESULTS)/5_4_patch_base.odb
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_4_patch_base.sdc
	ECO_BASE_ODB=$(ECO_RESULTS)/5_4_patch_base.odb ECO_DUMP=$(ECO_RESULTS)/5_4_patch_base.txt \
	  $(call eco_flow_make,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch_read.tcl RUN_LOG_NAME_STEM=5_4_patch_read
	$(PYTHON) scripts/eco_patch.py --dump $(ECO_RESULTS)/5_4_patch_base.txt --eco $(ECO_RESULTS)/1_2_yosys.v \
	  --keep-base $(FLOW_WORK)/results/asap7/trp/$(ECO_VARIANT)_keep_base/1_2_yosys.v \
	  --patch-rtl $(ECO_PATCH_RTL) --map $(ECO_PATCH_MAP) --dont-use $(foreach pattern,$(ECO_PATCH_DONT_USE),'$(pattern)') \
	  --liberty $(ECO_LIBERTY) --workdir $(ECO_RESULTS)/patch \
	  --plan $(ECO_RESULTS)/5_4_patch_plan.txt --report $(ECO_RESULTS)/5_4_patch_report.txt \
	  >$(ECO_LOGS)/5_4_patch.log 2>&1 || { cat $(ECO_LOGS)/5_4_patch.log; exit 1; }
	cat $(ECO_LOGS)/5_4_patch.log
	ECO_BASE_SPEF=$(ECO_BASE_RESULTS)/6_final.spef \
	  $(call eco_flow_make,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_5_patch
	test -s $(ECO_RESULTS)/5_1_grt.odb
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc
	touch $@

# Route the patch's nets in detail, fill, and run the hold report and the setup swaps
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.hash $(ECO_STAMPS)/patch.done
	rm -f $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/5_route.odb \
	  $(ECO_RESULTS)/5_4_eco_swaps.txt $(ECO_RESULTS)/5_4_eco_delays.txt
	rm -f $(ECO_RESULTS)/5_5_eco_access.txt $(ECO_RESULTS)/5_2_eco_round.odb $(ECO_RESULTS)/5_2_eco_round.txt \
	  $(ECO_RESULTS)/5_2_eco_round_markers.rpt $(ECO_RESULTS)/5_2_route_rerouted.txt
	@# Each session routes one round, or routes a round again after a pin without access: four rounds and
	@# their restarts fit in eight sessions
	@for session in 1 2 3 4 5 6 7 8; do \
	  echo "ECO route, session $$session"; \
	  $(call eco_flow_make,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_$$session && break; \
	  test -s $(ECO_RESULTS)/5_5_eco_access.txt || test -s $(ECO_RESULTS)/5_2_eco_round.txt || exit 1; \
	  test $$session -lt 8 || exit 1; \
	done
	test -s $(ECO_RESULTS)/5_3_fillcell.odb
	$(call eco_flow_make,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ECO_RESULTS)/5_4_eco_swaps.txt
	test -f $(ECO_RESULTS)/5_4_eco_delays.txt
	# Apply neither the clock gate swaps nor the delay buffers of the hold report. A swap changes
	# the frozen clock tree, and the patch stage delays its short endpoints ahead of the route.
	: >$(ECO_RESULTS)/5_4_eco_swaps.txt
	: >$(ECO_RESULTS)/5_4_eco_delays.txt
	# Swap the LVT cells of the paths that the route leaves late to SLVT, which changes no wire.
	$(call eco_flow_make,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_4_setup
	$(call eco_flow_make,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_setup_swap
	test -s $(ECO_RESULTS)/5_route.odb
	$(call eco_flow_make,$(ECO_VARIANT)) do-5_route.sdc
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_5_eco_routed.odb
	touch $@

# Repair the routed database
# The routed database of the route stage is kept as 5_5_eco_routed.odb. One session picks SLVT
# swaps for pins near the slew limit and delay buffers for endpoints near a hold miss, and the next
# applies them and routes the delays' nets, writing 5_route.odb again. A session that stops on a
# pin without access (flow/eco_route.tcl adds its net to 5_5_eco_access.txt) runs again in a fresh
# session, at most three times.
$(ECO_STAMPS)/repair.done: $(ECO_STAMPS)/repair.hash $(ECO_STAMPS)/route.done
	test -s $(ECO_RESULTS)/5_5_eco_routed.odb
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_6_repair_swaps.txt $(ECO_RESULTS)/5_6_repair_delays.txt \
	  $(ECO_RESULTS)/5_6_repair_nets.txt $(ECO_RESULTS)/5_5_eco_access.txt
	$(call eco_flow_make,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair_pick.tcl RUN_LOG_NAME_STEM=5_6_repair_pick
	test -f $(ECO_RESULTS)/5_6_repair_swaps.txt
	test -f $(ECO_RESULTS)/5_6_repair_delays.txt
	@for session in 1 2 3; do \
	  echo "ECO repair, session $$session"; \
	  before=$$(cat $(ECO_RESULTS)/5_5_eco_access.txt 2>/dev/null | wc -l); \
	  $(call eco_flow_make,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_repair_$$session && break; \
	  after=$$(cat $(ECO_RESULTS)/5_5_eco_access.txt 2>/dev/null | wc -l); \
	  test $$after -gt $$before || exit 1; \
	  test $$session -lt 3 || exit 1; \
	done
	test -s $(ECO_RESULTS)/5_route.odb
	test -f $(ECO_RESULTS)/5_6_repair_nets.txt
	touch $@

# Finish the ECO variant with the flow's own steps
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.hash $(ECO_STAMPS)/repair.done
	$(call eco_flow_make,$(ECO_VARIANT)) do-finish do-gds
	touch $@

# Time the finished ECO variant on its routed parasitics at SS and FF
.PHONY: eco-timing
eco-timing: $(ECO_STAMPS)/final.done
	$(call eco_flow_make,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch_timing.tcl RUN_LOG_NAME_STEM=6_patch_timing

# ECO revision function checks
ECO_SIGNOFF_CONFIG = signoff/trp_eco.toml

.PHONY: eco-cases function-eco model-eco

# Run the Murphi models of the ECO revision, whose pipeline model carries the starvation rule
model-eco:
	$(MAKE) --no-print-directory eco-tree
	$(ECO_TREE)/model/run.sh

# Write the cases with the patched generator, so they always follow the patched model
eco-cases:
	cd $(ECO_TREE) && $(PYTHON) tests/gen_cases.py --eco

# Build the tree and its cases, then run the function checks
function-eco:
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory eco-cases
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-eco

# ECO revision checks for continuous integration
# The function checks that take seconds, the flow's synthesis of the ECO revision, and sign-off's
# early checks on that netlist.
.PHONY: ci-eco
ci-eco:
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory eco-cases
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci-eco
	rm -f $(FLOW_WORK)/results/asap7/trp/$(ECO_VARIANT)_ci/clock_period.txt
	$(call eco_synth,$(ECO_VARIANT)_ci,$(ECO_TREE)/rtl) >build/eco/ci_synth.log 2>&1 || { tail -20 build/eco/ci_synth.log; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(FLOW_WORK)/results/asap7/trp/$(ECO_VARIANT)_ci/1_2_yosys.v \
	  --out build/signoff/ci-eco-early

# Compare the ECO revision's wires with the base revision's
# Every net whose wires differ must be a net of the patch, a net whose pins the patch changed, a net
# of a downsized base cell, a net that the route rounds took up again to clear a marker, or a net that
# the post-route repair routed again. Any other fails the check.
.PHONY: eco-wires
eco-wires: $(ECO_STAMPS)/repair.done
	mkdir -p build/checks/trp_eco
	grep -P '^dirty\t' $(ECO_RESULTS)/5_4_patch_plan.txt | cut -f2 >build/checks/trp_eco/plan_nets.txt
	openroad -python -no_init -exit -threads 2 scripts/wire_compare.py $(ECO_BASE_RESULTS)/5_route.odb \
	  $(ECO_RESULTS)/5_route.odb --downsized $(ECO_RESULTS)/5_5_patch_downsized_nets.txt \
	  --touched $(ECO_RESULTS)/5_5_patch_nets.txt --touched build/checks/trp_eco/plan_nets.txt \
	  --rerouted $(ECO_RESULTS)/5_2_route_rerouted.txt --repaired $(ECO_RESULTS)/5_6_repair_nets.txt --report build/checks/trp_eco/wires.txt \
	  >build/checks/trp_eco/wires.log 2>&1 || { tail -20 build/checks/trp_eco/wires.log; exit 1; }
	tail -8 build/checks/trp_eco/wires.log
