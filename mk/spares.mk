# spare cells for metal-only ECOs: the plan and its check
SPARE_PLAN = flow/spare_plan.csv
# The plan keeps every cell of its source placement within 225 um of a cluster, and a layout is held to
# 250 um, since placement moves cells a little from run to run.
SPARE_PLAN_DISTANCE = 225
SPARE_DISTANCE_LIMIT = 250
SPARES_ODB ?= $(FINAL_ODB)
SPARES_USED_OK ?= 0
SPARES_CHECK = $(CHECKS) run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl HIC_CHECK_ODB=$(abspath $(SPARES_ODB)) \
  HIC_SPARES_PLAN=$(CURDIR)/$(SPARE_PLAN) HIC_SPARES_DISTANCE=$(SPARE_DISTANCE_LIMIT)

# The release layout carries the spares, so sign-off's own checks include this one.
OWN_CHECKS += check-spares
OWN_CHECKS_FAILS += check-spares-fails

.PHONY: spare-plan check-spares check-spares-fails

# The source is a placed database. The committed plan comes from global placement in release 2.0's outline
# without spares (3_3_place_gp.odb, run with an empty plan), so that the clusters follow 2.0's logic.
spare-plan:
	@if [ -z "$(SPARE_PLAN_ODB)" ]; then echo "spare-plan: name the placed database as SPARE_PLAN_ODB"; exit 1; fi
	openroad -python -no_splash -exit scripts/spare_plan.py --odb $(SPARE_PLAN_ODB) \
	  --distance $(SPARE_PLAN_DISTANCE) --out $(SPARE_PLAN)

check-spares:
	$(SPARES_CHECK) RUN_LOG_NAME_STEM=check_spares HIC_SPARES_USED_OK=$(SPARES_USED_OK)

# The bad case moves one spare and removes another in the check's own session, and the check must name both.
check-spares-fails:
	@log=$(abspath $(CHECKS_WORK))/logs/ihp-sg13g2/hic/base/check_spares_bad.log; \
	if $(SPARES_CHECK) RUN_LOG_NAME_STEM=check_spares_bad HIC_SPARES_USED_OK=0 \
	  HIC_CHECK_DAMAGE=$(CURDIR)/tests/cases/spares_bad.tcl; then \
	  echo "check_spares passed a damaged layout"; exit 1; \
	fi; \
	moved=$$(sed -n 's/^Spare moved: //p' $$log); \
	removed=$$(sed -n 's/^Spare removed: //p' $$log); \
	if [ -z "$$moved" ] || [ -z "$$removed" ] || ! grep -q "^FAIL $$moved is at " $$log || \
	  ! grep -q "^FAIL $$removed is missing$$" $$log; then \
	  echo "check_spares failed on the damaged layout without finding the damage"; exit 1; \
	fi; \
	echo "check_spares refused the damaged layout, naming $$moved and $$removed, as it must"
