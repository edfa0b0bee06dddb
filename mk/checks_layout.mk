# OWN LAYOUT CHECKS
# Targets that sign-off does not measure, on the final databases and on
# sign-off's outputs of each level. Each prints a short table and fails on
# a miss or when it cannot run.

CHECKS_BUILD := build/checks
CHECKS_THREADS ?= 3
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_SLICE_DB ?= build/flow/tcu_slice/results/6_final.odb
CHECKS_TOP_DB ?= build/flow_top/results/asap7/tcu/base/6_final.odb
CHECKS_SLICE_OUT ?= build/signoff/tcu_slice
CHECKS_TOP_OUT ?= build/signoff/tcu
CHECKS_SLICE_VIEWS ?= build/flow_top/slice_abstract
CHECKS_IDEAL_CLOCKS ?= 0
CHECKS_STA := $(CHECKS_BUILD)/sta
CHECKS_ECO_REPORTS ?= build/flow_top/reports/base_eco
CHECKS_ECO_TOP_BASE ?= build/flow_top/results/asap7/tcu/base/5_route.odb
CHECKS_ECO_TOP_DB ?= build/flow_top/results/asap7/tcu/eco_rev/6_final.odb
CHECKS_ECO_SLICE_BASE ?= $(CHECKS_SLICE_DB)
CHECKS_ECO_SLICE_DB ?= $(CHECKS_SLICE_DB)
# The top's sign-off run and function-mode SDC: the base's, or the ECO
# revision's (own-checks-eco)
CHECKS_TOP_NAME ?= tcu
CHECKS_TOP_FUNC_SDC ?= constraints/tcu_func.sdc
OWN_CHECKS := check-slvt check-floorplan-targets check-clocks check-ir-split check-flat-timing check-slice-views check-views \
	check-eco check-eco-cells check-eco-pins

# Runs an openroad check script with the given environment, keeps its log
# and prints it from the table's header on.
define checks_openroad
	mkdir -p $(CHECKS_BUILD)
	env $(2) openroad -no_init -no_splash -threads 1 -exit scripts/$(1).tcl > $(CHECKS_BUILD)/$(1).log 2>&1; \
		status=$$?; \
		if grep -q '^level ' $(CHECKS_BUILD)/$(1).log; then sed -n '/^level /,$$p' $(CHECKS_BUILD)/$(1).log; else tail -5 $(CHECKS_BUILD)/$(1).log; fi; \
		grep -q '^$(1): PASS' $(CHECKS_BUILD)/$(1).log && [ $$status -eq 0 ]
endef

.PHONY: own-checks own-checks-eco $(OWN_CHECKS) checks-sta-slice checks-sta-top checks-sta-flat checks-trial-views

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "== own checks"; \
	for target in $(OWN_CHECKS); do \
		case " $$failed " in *" $$target "*) printf '%-26s FAIL\n' $$target ;; *) printf '%-26s pass\n' $$target ;; esac; \
	done; \
	[ -z "$$failed" ]

# The base's own checks on the ECO revision: its final database, its
# sign-off outputs and SDC, and its netlist in the scan shift simulation,
# each in a checks folder of its own. The reset simulation is of the RTL,
# which the revision leaves as it is. The view checks and the ECO's own
# counts are in own-checks.
OWN_CHECKS_ECO := check-slvt check-floorplan-targets check-clocks check-ir-split check-flat-timing check-scan-shift-top
CHECKS_ECO_OVERRIDES := CHECKS_BUILD=build/checks/eco CHECKS_SIM=build/checks/eco CHECKS_TOP_DB=$(CHECKS_ECO_TOP_DB) \
	CHECKS_TOP_OUT=build/signoff/tcu_eco CHECKS_TOP_FUNC_SDC=constraints/tcu_eco_func.sdc CHECKS_TOP_NAME=tcu_eco \
	SCAN_TOP_NETLIST=$(basename $(CHECKS_ECO_TOP_DB)).v

own-checks-eco:
	@failed=""; \
	for target in $(OWN_CHECKS_ECO); do \
		echo "== $$target (ECO revision)"; \
		$(MAKE) --no-print-directory $$target $(CHECKS_ECO_OVERRIDES) || failed="$$failed $$target"; \
	done; \
	echo "== own checks of the ECO revision"; \
	for target in $(OWN_CHECKS_ECO); do \
		case " $$failed " in *" $$target "*) printf '%-26s FAIL\n' $$target ;; *) printf '%-26s pass\n' $$target ;; esac; \
	done; \
	[ -z "$$failed" ]

check-slvt:
	@$(call checks_openroad,check_slvt,SLVT_SLICE_DB=$(CHECKS_SLICE_DB) SLVT_TOP_DB=$(CHECKS_TOP_DB))

check-floorplan-targets:
	@$(call checks_openroad,check_floorplan_targets,TARGETS_SLICE_DB=$(CHECKS_SLICE_DB) TARGETS_TOP_DB=$(CHECKS_TOP_DB))

check-ir-split:
	@python3 scripts/check_ir_split.py --slice $(CHECKS_SLICE_OUT)/report.json --top $(CHECKS_TOP_OUT)/report.json \
		--top-name $(CHECKS_TOP_NAME)

# The top's ECO stage: its cell counts, no routing violations, and the
# other nets' wires kept
check-eco:
	@python3 scripts/check_eco.py --reports $(CHECKS_ECO_REPORTS)

# The ECO revision against the routed base that it starts from: cells added
# and moved at each level, and the output group's edge, third, order and
# pitch. The revision leaves the slice as it is, so both of its databases
# are the slice's own unless an ECO of the slice names another.
check-eco-cells:
	@$(call checks_openroad,check_eco_cells,ECO_CELLS_TOP_BASE=$(CHECKS_ECO_TOP_BASE) ECO_CELLS_TOP_ECO=$(CHECKS_ECO_TOP_DB) \
		ECO_CELLS_SLICE_BASE=$(CHECKS_ECO_SLICE_BASE) ECO_CELLS_SLICE_ECO=$(CHECKS_ECO_SLICE_DB))

check-eco-pins:
	@$(call checks_openroad,check_eco_pins,ECO_PINS_DB=$(CHECKS_ECO_TOP_DB))

# STA SESSIONS
# One session for each level alone and one flat. A session is skipped when
# the hash of its inputs matches that of its last complete run, so that the
# clock and flat timing checks share the flat run. The port budgets take
# the reference registers of the level's sign-off run (its effective SDC).
CHECKS_SLICE_FILES = $(CHECKS_SLICE_OUT)/layout/final.v $(addprefix $(CHECKS_SLICE_OUT)/parasitics/,SS.spef TT.spef FF.spef)
CHECKS_TOP_FILES = $(CHECKS_TOP_OUT)/layout/final.v $(addprefix $(CHECKS_TOP_OUT)/parasitics/,SS.spef TT.spef FF.spef)
CHECKS_REFERENCES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(1)/timing/$(mode)/$(corner)/effective.sdc))
CHECKS_STA_FILES_slice = $(CHECKS_SLICE_FILES) $(call CHECKS_REFERENCES,$(CHECKS_SLICE_OUT)) constraints/tcu_slice_func.sdc constraints/tcu_slice_shift.sdc
CHECKS_STA_FILES_top = $(CHECKS_TOP_FILES) $(call CHECKS_REFERENCES,$(CHECKS_TOP_OUT)) $(CHECKS_TOP_FUNC_SDC) constraints/tcu_shift.sdc \
	$(addprefix $(CHECKS_SLICE_VIEWS)/tcu_slice_,slow.lib typical.lib fast.lib)
CHECKS_STA_FILES_flat = scripts/join_spef.py $(CHECKS_SLICE_FILES) $(CHECKS_TOP_FILES) $(call CHECKS_REFERENCES,$(CHECKS_TOP_OUT)) $(CHECKS_TOP_FUNC_SDC) constraints/tcu_shift.sdc

define checks_session
checks-sta-$(1):
	@mkdir -p $(CHECKS_STA)/$(1)
	@key=$$$$({ echo '$(CHECKS_IDEAL_CLOCKS)'; for file in scripts/timing_levels.tcl /opt/signoff/sdc.tcl $$(CHECKS_STA_FILES_$(1)); do \
			echo "$$$$file"; cat "$$$$file" 2>/dev/null; done; } | sha256sum | cut -c1-16); \
	if [ "$$$$(cat $(CHECKS_STA)/$(1)/key 2>/dev/null)" = "$$$$key" ]; then \
		echo "sta $(1): inputs unchanged, results of $(CHECKS_STA)/$(1) kept"; \
	else \
		rm -f $(CHECKS_STA)/$(1)/key $(CHECKS_STA)/$(1)/timing.tsv $(CHECKS_STA)/$(1)/clocks.tsv $(CHECKS_STA)/$(1)/ports.tsv $(CHECKS_STA)/$(1)/electrical.tsv; \
		echo "sta $(1): running, log in $(CHECKS_STA)/$(1).log"; \
		env FLOW_HOME=$(CHECKS_FLOW_HOME) LEVELS_SESSION=$(1) LEVELS_RESULTS=$(CHECKS_STA)/$(1) \
			LEVELS_SLICE_OUT=$(CHECKS_SLICE_OUT) LEVELS_TOP_OUT=$(CHECKS_TOP_OUT) LEVELS_SLICE_VIEWS=$(CHECKS_SLICE_VIEWS) \
			LEVELS_THREADS=$(CHECKS_THREADS) LEVELS_IDEAL_CLOCKS=$(CHECKS_IDEAL_CLOCKS) \
			LEVELS_TOP_FUNC_SDC=$(if $(filter slice,$(1)),,$(CHECKS_TOP_FUNC_SDC)) \
			timeout 4h sta -no_init -no_splash -exit scripts/timing_levels.tcl > $(CHECKS_STA)/$(1).log 2>&1; \
		status=$$$$?; \
		grep -v '^Warning' $(CHECKS_STA)/$(1).log | tail -n 12; \
		[ $$$$status -eq 0 ] && [ -s $(CHECKS_STA)/$(1)/clocks.tsv ] || { echo "sta $(1): failed, exit $$$$status"; exit 1; }; \
		echo "$$$$key" > $(CHECKS_STA)/$(1)/key; \
	fi
endef
$(foreach level,slice top flat,$(eval $(call checks_session,$(level))))

check-clocks:
	@$(MAKE) --no-print-directory -k checks-sta-slice checks-sta-top checks-sta-flat || true
	@python3 scripts/check_clocks.py --slice $(CHECKS_STA)/slice/clocks.tsv --top $(CHECKS_STA)/top/clocks.tsv \
		--flat $(CHECKS_STA)/flat/clocks.tsv

check-flat-timing:
	@$(MAKE) --no-print-directory -k checks-sta-top checks-sta-flat || true
	@python3 scripts/check_flat_timing.py --flat $(CHECKS_STA)/flat/timing.tsv \
		--slice $(CHECKS_SLICE_OUT)/report.json --top $(CHECKS_TOP_OUT)/report.json \
		--top-ports $(CHECKS_STA)/top/ports.tsv --flat-ports $(CHECKS_STA)/flat/ports.tsv \
		--top-electrical $(CHECKS_STA)/top/electrical.tsv --flat-electrical $(CHECKS_STA)/flat/electrical.tsv --top-name $(CHECKS_TOP_NAME)

# VIEWS AGAINST FLAT TIMING
# A level timed flat and with its view, one mode, corner and check a
# session: flat from its netlist and SPEF, with the netlists of the slices
# inside it and their SPEFs joined into its own (scripts/join_spef.py,
# since read_spef -path leaves the slices' port nets partly unannotated),
# and with the view in a wrapper whose ports are the level's own. Both
# read the level's SDC with the port budgets taken from the ideal clock
# edge at the clock port, the view's without the constraints inside the
# level. Setup and hold are each timed with the data inputs at the
# transition that the views' constraints of that check are written for.
# check-slice-views holds the slice's views that the top is built with,
# check-views those of the hand-off.
CHECKS_VIEWS := $(CHECKS_BUILD)/views
CHECKS_VIEWS_PIN_SLEW ?= 40
CHECKS_VIEWS_HOLD_SLEW ?= 5
# The clock edge that the views are written for (TOP_SLICE_CLOCK_SLEW)
CHECKS_VIEWS_CLOCK_SLEW ?= 15
CHECKS_HANDOFF ?= build/handoff
CHECKS_VIEWS_MODES ?= func shift
CHECKS_VIEWS_SESSION = env FLOW_HOME=$(CHECKS_FLOW_HOME) VIEW_THREADS=1 timeout 2h sta -no_init -no_splash -exit scripts/view_timing.tcl

# One check: name, level, view ({mode}, {corner} and {speed} for
# slow or fast), netlist, SPEF ({corner}), slice netlist, slice SPEF
# ({corner}), modes as mode=SDC
define checks_views
.PHONY: $(1)
$(1): CHECKS_VIEWS_ENTRIES = $$(filter $$(addsuffix =%,$$(CHECKS_VIEWS_MODES)),$(8))
$(1):
	@rm -rf $(CHECKS_VIEWS)/$(1)
	@mkdir -p $(CHECKS_VIEWS)/$(1)
	@test -n "$$(CHECKS_VIEWS_ENTRIES)" || { echo "$(1): cannot run, no mode"; exit 1; }
	@for entry in $$(CHECKS_VIEWS_ENTRIES); do \
		mode=$$$${entry%%=*}; sdc=$$$${entry#*=}; \
		for check in setup hold; do \
			for session in flat view; do \
				python3 flow/scripts/view_sdc.py --sdc $$$$sdc --kind $$$$check --pin-slew $(CHECKS_VIEWS_PIN_SLEW) \
					--hold-slew $(CHECKS_VIEWS_HOLD_SLEW) --clock-slew $(CHECKS_VIEWS_CLOCK_SLEW) $$$$(test $$$$session = view && echo --ports-only || echo --flat) \
					--out $(CHECKS_VIEWS)/$(1)/$$$${session}_$$$${mode}_$$$$check.sdc \
					|| { echo "$(1): cannot run, no driving cell or port budget in $$$$sdc"; exit 1; }; \
			done; \
		done; \
	done
	@for corner in SS FF; do \
		spef=$$$$(echo '$(strip $(5))' | sed "s/{corner}/$$$$corner/"); \
		if [ -n "$(strip $(7))" ]; then \
			python3 scripts/join_spef.py --parent $$$$spef --block $$$$(echo '$(strip $(7))' | sed "s/{corner}/$$$$corner/") --master tcu_slice \
				--out $(CHECKS_VIEWS)/$(1)/flat_$$$$corner.spef || exit 1; \
			spef=$(CHECKS_VIEWS)/$(1)/flat_$$$$corner.spef; \
		fi; \
		speed=$$$$(case $$$$corner in SS) echo slow ;; FF) echo fast ;; esac); \
		for entry in $$(CHECKS_VIEWS_ENTRIES); do \
			mode=$$$${entry%%=*}; \
			view=$$$$(echo '$(strip $(3))' | sed -e "s/{mode}/$$$$mode/" -e "s/{corner}/$$$$corner/" -e "s/{speed}/$$$$speed/"); \
			for check in setup hold; do \
				for session in flat view; do \
					VIEW_SESSION=$$$$session VIEW_BLOCK=$(2) VIEW_CORNER=$$$$corner VIEW_CHECK=$$$$check \
					VIEW_SDC=$(CHECKS_VIEWS)/$(1)/$$$${session}_$$$${mode}_$$$$check.sdc \
					VIEW_RESULTS=$(CHECKS_VIEWS)/$(1)/$$$${session}_$$$${mode}_$$$${corner}_$$$$check \
					VIEW_NETLIST=$(strip $(4)) VIEW_BLOCK_NETLISTS='$(strip $(6))' VIEW_SPEF=$$$$spef VIEW_LIBERTY=$$$$view \
						$(CHECKS_VIEWS_SESSION) > $(CHECKS_VIEWS)/$(1)/$$$${session}_$$$${mode}_$$$${corner}_$$$$check.log 2>&1 & \
				done; \
				wait; \
				grep -h '^view_timing' $(CHECKS_VIEWS)/$(1)/*_$$$${mode}_$$$${corner}_$$$$check.log; \
			done; \
		done; \
		rm -f $(CHECKS_VIEWS)/$(1)/flat_$$$$corner.spef; \
	done
	@python3 scripts/check_views.py --results $(CHECKS_VIEWS)/$(1) --modes $$(foreach entry,$$(CHECKS_VIEWS_ENTRIES),$$(firstword $$(subst =, ,$$(entry)))) \
		--details $(CHECKS_VIEWS)/$(1)/ports.tsv
endef

$(eval $(call checks_views,check-slice-views,tcu_slice,$(CHECKS_SLICE_VIEWS)/tcu_slice_{speed}.lib,$(CHECKS_SLICE_OUT)/layout/final.v,\
	$(CHECKS_SLICE_OUT)/parasitics/{corner}.spef,,,func=constraints/tcu_slice_func.sdc))
$(eval $(call checks_views,check-views-tcu_slice,tcu_slice,$(CHECKS_HANDOFF)/tcu_slice/tcu_slice_{mode}_{corner}.lib,\
	$(CHECKS_HANDOFF)/tcu_slice/tcu_slice.v,$(CHECKS_HANDOFF)/tcu_slice/tcu_slice_{corner}.spef,,,\
	func=constraints/tcu_slice_func.sdc shift=constraints/tcu_slice_shift.sdc))
$(eval $(call checks_views,check-views-tcu,tcu,$(CHECKS_HANDOFF)/tcu/tcu_{mode}_{corner}.lib,\
	$(CHECKS_HANDOFF)/tcu/tcu.v,$(CHECKS_HANDOFF)/tcu/tcu_{corner}.spef,$(CHECKS_HANDOFF)/tcu_slice/tcu_slice.v,\
	$(CHECKS_HANDOFF)/tcu_slice/tcu_slice_{corner}.spef,func=constraints/tcu_func.sdc shift=constraints/tcu_shift.sdc))
$(eval $(call checks_views,check-views-tcu_eco,tcu,$(CHECKS_HANDOFF)/tcu_eco/tcu_eco_{mode}_{corner}.lib,\
	$(CHECKS_HANDOFF)/tcu_eco/tcu_eco.v,$(CHECKS_HANDOFF)/tcu_eco/tcu_eco_{corner}.spef,$(CHECKS_HANDOFF)/tcu_slice/tcu_slice.v,\
	$(CHECKS_HANDOFF)/tcu_slice/tcu_slice_{corner}.spef,func=constraints/tcu_eco_func.sdc shift=constraints/tcu_shift.sdc))

.PHONY: check-views
check-views:
	@failed=""; \
	for level in tcu_slice tcu tcu_eco; do \
		$(MAKE) --no-print-directory check-views-$$level || failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || { echo "check-views: FAIL at$$failed"; exit 1; }

# TRIAL VIEWS
# Placed databases written as sign-off out folders, with estimated
# parasitics, to try the sessions before routing:
#   make checks-trial-views
#   make check-flat-timing CHECKS_SLICE_OUT=build/checks/trial/tcu_slice CHECKS_TOP_OUT=build/checks/trial/tcu
CHECKS_TRIAL_SLICE_DB ?= build/flow/tcu_slice/results/3_place.odb
CHECKS_TRIAL_TOP_DB ?= build/flow_top/results/asap7/tcu/base/3_place.odb

checks-trial-views:
	mkdir -p $(CHECKS_BUILD)/trial
	env FLOW_HOME=$(CHECKS_FLOW_HOME) VIEWS_DB=$(CHECKS_TRIAL_SLICE_DB) VIEWS_OUT=$(CHECKS_BUILD)/trial/tcu_slice \
		openroad -no_init -no_splash -threads 1 -exit scripts/write_level_views.tcl > $(CHECKS_BUILD)/trial/tcu_slice.log 2>&1 \
		|| { tail -5 $(CHECKS_BUILD)/trial/tcu_slice.log; exit 1; }
	env FLOW_HOME=$(CHECKS_FLOW_HOME) VIEWS_DB=$(CHECKS_TRIAL_TOP_DB) VIEWS_OUT=$(CHECKS_BUILD)/trial/tcu \
		VIEWS_LIBS=$(CHECKS_SLICE_VIEWS)/tcu_slice_slow.lib \
		openroad -no_init -no_splash -threads 1 -exit scripts/write_level_views.tcl > $(CHECKS_BUILD)/trial/tcu.log 2>&1 \
		|| { tail -5 $(CHECKS_BUILD)/trial/tcu.log; exit 1; }
