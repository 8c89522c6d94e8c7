# ============================================================================
# eco.mk : IR drop ECO on the routed database
# ============================================================================

# The ECO reads the final stage of a layout folder and writes its own stage
# beside it. Work files, sign-off runs and reports go to the work folder.
ECO_FLOW     ?= build/flow
ECO_FROM     ?= 9_final
ECO_STAGE    ?= 10_eco
ECO_WORK     ?= build/eco
ECO_CONFIG   := signoff/acq_engine_eco.toml
ECO_SIGNOFF   = signoff run $(ECO_CONFIG) -D flow=$(ECO_FLOW)
# The 131.072 MHz grade draws the heavier load, so its map drives the ECO.
ECO_MAP      := signoff run signoff/acq_engine_fast.toml -D flow=$(ECO_FLOW)
ECO_OPENROAD := openroad -no_init -no_splash -exit
ECO_KLAYOUT  := klayout -zz
ECO_LAYOUT   := $(ECO_FLOW)/$(ECO_STAGE)

.PHONY: eco eco-hot-spots eco-check eco-goal-fault eco-maps eco-signoff

eco: $(ECO_LAYOUT).gds

# eco_stage name command: runs a step with its log, and times it
define eco_stage
	@mkdir -p $(ECO_WORK)/logs
	@echo "eco: $(1), log in $(ECO_WORK)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! { $(2); } > $(ECO_WORK)/logs/$(1).log 2>&1; then tail -25 $(ECO_WORK)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_WORK)/logs/runtimes.txt
endef

# eco_clock_cells def list: the clock buffers, inverters and gates of a layout
define eco_clock_cells
	$(call eco_stage,$(notdir $(basename $(2))),CLOCK_IR_DEF=$(1) CLOCK_IR_CELLS=$(2) $(ECO_OPENROAD) checks/clock_ir_cells.tcl)
endef

# ----------------------------------------------------------------------------
# Hot spots of the layout before the ECO
# ----------------------------------------------------------------------------
# Sign-off's IR analysis of the virus run at 131.072 MHz gives the voltage
# at each supply pin. Its verdict does not matter here, only the voltages.
$(ECO_WORK)/ir_before/ir/VDD.voltage.csv: $(ECO_FLOW)/$(ECO_FROM).odb
	$(call eco_stage,ir_before,$(ECO_MAP) -D stage=$(ECO_FROM) --only ir --out $(ECO_WORK)/ir_before || true)
	@test -s $@ && test -s $(@D)/VSS.voltage.csv || { echo "eco: sign-off wrote no voltages in $(@D)"; exit 1; }

$(ECO_WORK)/clock_cells_before.txt: $(ECO_FLOW)/$(ECO_FROM).odb
	$(call eco_clock_cells,$(ECO_FLOW)/$(ECO_FROM).def,$@)

$(ECO_WORK)/hot_tiles.txt: $(ECO_WORK)/ir_before/ir/VDD.voltage.csv $(ECO_WORK)/clock_cells_before.txt eco/hot_spots.py
	python3 eco/hot_spots.py find $(ECO_WORK)/ir_before/ir/VDD.voltage.csv $(ECO_WORK)/ir_before/ir/VSS.voltage.csv \
	  $(ECO_WORK)/clock_cells_before.txt --report $(ECO_WORK)/hot_spots.rpt --tiles $@ --map $(ECO_WORK)/tile_map.txt

eco-hot-spots: $(ECO_WORK)/hot_tiles.txt

# ----------------------------------------------------------------------------
# ECO stage and GDS
# ----------------------------------------------------------------------------
$(ECO_LAYOUT).odb: $(ECO_WORK)/hot_tiles.txt eco/ir_eco.tcl eco/straps.tcl eco/clock_moves.tcl eco/settings.tcl flow/common.tcl flow/settings.tcl
	$(call eco_stage,$(ECO_STAGE),FLOW_RESULTS=$(ECO_FLOW) ECO_FROM=$(ECO_FROM) ECO_STAGE=$(ECO_STAGE) \
	  ECO_HOT_TILES=$(ECO_WORK)/hot_tiles.txt ECO_TILE_MAP=$(ECO_WORK)/tile_map.txt \
	  ECO_CLOCK_CELLS=$(ECO_WORK)/clock_cells_before.txt $(PNR_RUN) eco/ir_eco.tcl)
	@cat $(ECO_LAYOUT)_summary.rpt $(ECO_LAYOUT)_timing.rpt

$(ECO_LAYOUT).gds: $(ECO_LAYOUT).odb flow/merge_gds.py
	$(call eco_stage,$(ECO_STAGE)_gds,$(ECO_KLAYOUT) -r flow/merge_gds.py -rd def_file=$(ECO_LAYOUT).def -rd gds_file=$@)

# ----------------------------------------------------------------------------
# Goal after the ECO
# ----------------------------------------------------------------------------
# No tile of either rail stays above 80% of that rail's worst drop before
# the ECO, and the worst clock cell drops at least 20% less.
$(ECO_WORK)/ir_after/ir/VDD.voltage.csv: $(ECO_LAYOUT).gds
	$(call eco_stage,ir_after,$(ECO_MAP) -D stage=$(ECO_STAGE) --only ir --out $(ECO_WORK)/ir_after || true)
	@test -s $@ && test -s $(@D)/VSS.voltage.csv || { echo "eco: sign-off wrote no voltages in $(@D)"; exit 1; }

$(ECO_WORK)/clock_cells_after.txt: $(ECO_LAYOUT).odb
	$(call eco_clock_cells,$(ECO_LAYOUT).def,$@)

ECO_JUDGE = python3 eco/hot_spots.py judge --clock-cells-before $(ECO_WORK)/clock_cells_before.txt \
	  --before $(ECO_WORK)/ir_before/ir/VDD.voltage.csv $(ECO_WORK)/ir_before/ir/VSS.voltage.csv

eco-check: $(ECO_WORK)/ir_after/ir/VDD.voltage.csv $(ECO_WORK)/clock_cells_after.txt
	@set -o pipefail; $(ECO_JUDGE) --clock-cells-after $(ECO_WORK)/clock_cells_after.txt \
	  --after $(ECO_WORK)/ir_after/ir/VDD.voltage.csv $(ECO_WORK)/ir_after/ir/VSS.voltage.csv | tee $(ECO_WORK)/ir_goal.rpt

# The layout before the ECO, judged as if it were the one after, must miss.
eco-goal-fault: $(ECO_WORK)/hot_tiles.txt
	@$(ECO_JUDGE) --clock-cells-after $(ECO_WORK)/clock_cells_before.txt \
	  --after $(ECO_WORK)/ir_before/ir/VDD.voltage.csv $(ECO_WORK)/ir_before/ir/VSS.voltage.csv > $(ECO_WORK)/ir_goal_fault.rpt; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL ir-goal: .* VDD tiles above' $(ECO_WORK)/ir_goal_fault.rpt \
	 && grep -q '^FAIL ir-goal: .* VSS tiles above' $(ECO_WORK)/ir_goal_fault.rpt \
	 && grep -q '^FAIL ir-goal: worst clock cell' $(ECO_WORK)/ir_goal_fault.rpt; then \
	  echo "PASS eco-goal-fault: the layout before the ECO misses the goal on both rails and the clock cells"; \
	else cat $(ECO_WORK)/ir_goal_fault.rpt; echo "FAIL eco-goal-fault: the unchanged layout was not caught (exit $$status)"; exit 1; fi

# IR maps of both rails before and after, drawn as the project's maps are.
eco-maps: $(ECO_WORK)/ir_after/ir/VDD.voltage.csv
	@for stage in before after; do \
	  python3 checks/ir_map.py $(ECO_WORK)/ir_$$stage/ir/VDD.voltage.csv doc/ir_map_VDD_$$stage.png --tile-um 10 && \
	  python3 checks/ir_map.py $(ECO_WORK)/ir_$$stage/ir/VSS.voltage.csv doc/ir_map_VSS_$$stage.png --tile-um 10 --ground || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off checks of the ECO layout
# ----------------------------------------------------------------------------
eco-signoff: $(ECO_LAYOUT).gds
	$(ECO_MAP) --only frozen,ir,power,grid,routing,antenna --out $(ECO_WORK)/signoff_partial
