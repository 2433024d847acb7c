# Continuous integration, the README's test command: the flow through placement
# with its gates, the floorplan check and its failing case, equivalence, the
# early sign-off run, sign-off's function checks on the RTL and bench (the
# bench, coverage and mutants), the bench's own checkers and their damaged
# copies, and the hand-off views built from the routed layout and checked. Then
# the interrupt enable ECO: the bench with its checkers and sign-off's function
# checks on the patched copy, the ECO's layout proved equal to the patched RTL, and
# its hand-off views. Beside these, the two-lane derivative: its bench with its
# checkers and their damaged copies, sign-off's function checks, the flow through
# placement with its gates and the floorplan check, the early sign-off run, and
# equivalence.
#
# Release 2.1 runs in a list of its own from its own build folder: its bench with its
# checkers and damaged copies, sign-off's function checks on its patched copy, the
# flow through placement with its gates, the floorplan check and equivalence of the
# placed netlist.
#
# Release 3.0, the 1.25 GHz grade, runs in a fourth list from its own build folder:
# its bench with its checkers and sign-off's function checks on its copy, the flow
# through placement with its gates and the floorplan check, each with its failing
# case, the early sign-off run, equivalence of the placed netlist, and the comparison
# of its SDCs with release 1.0's with its failing case.
#
# Release 4.0, the two-lane block at reduced power, runs in a fifth list from its own
# build folder: its bench with the SRAM clock checker and the lock-step comparison
# against release 2.1's RTL, their damaged copies, sign-off's function checks on its
# copy, the flow through placement with its gates, the floorplan check with its
# failing cases (a moved SRAM gate among them), the early sign-off run, and
# equivalence of the placed netlist.
#
# Release 5.0, the 4K block with half-depth line memories, runs in a sixth list from
# its own build folder: its bench with the SRAM clock checker and the damaged copies
# of its new cases and gates, sign-off's function checks on its copy, the flow through
# placement with its gates and the floorplan check, each with its failing case, the
# early sign-off run, and equivalence of the placed netlist.
#
# Each list also runs the register port's reset bench on its own copy, and the lists
# of release 1 and the derivative run it on a damaged register port as well.
#
# The derivative builds in a folder of its own, so its steps run at the same time
# as release 1.x's, each list in order, and the logs follow one after the other.
# The 4K list follows the grade's in the same job: six lists at once left 2 GB of the
# machine's 48 GB free while their sign-off function checks ran side by side.

CI_STEPS := ci-flow ci-flow-fails check check-fails ci-equivalence ci-early ci-function \
	bench-checks bench-checks-fails port-reset-bench port-reset-bench-fails handoff eco-bench eco-function \
	eco-port-reset-bench eco-equivalence eco-handoff
CI_X2_STEPS := x2-bench x2-bench-fails x2-port-reset-bench x2-port-reset-bench-fails x2-function x2-ci-flow \
	x2-ci-flow-fails x2-check x2-check-fails x2-ci-early x2-ci-equivalence
CI_CD_STEPS := cd-bench cd-bench-fails cd-port-reset-bench cd-function cd-ci-flow cd-check cd-ci-equivalence
CI_1G25_STEPS := 1g25-bench 1g25-port-reset-bench 1g25-function 1g25-ci-flow 1g25-ci-flow-fails 1g25-check 1g25-check-fails 1g25-check-utilization-fails \
	1g25-ci-early 1g25-ci-equivalence 1g25-sdc-check 1g25-sdc-check-fails
CI_LP_STEPS := lp-bench lp-bench-fails lp-port-reset-bench lp-function lp-ci-flow lp-ci-flow-fails lp-check lp-check-fails lp-check-gate-fails \
	lp-ci-early lp-ci-equivalence
CI_4K_STEPS := 4k-bench 4k-bench-fails 4k-port-reset-bench 4k-function 4k-ci-flow 4k-ci-flow-fails 4k-check 4k-check-fails \
	4k-ci-early 4k-ci-equivalence

.PHONY: ci ci-steps ci-function

# $(MAKE) ci-steps CI_LIST="..." runs one list and ends with its count
ci-steps:
	@passed=0; failed=0; \
	for step in $(CI_LIST); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"

ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory cd-source > $(BUILD)/ci_cd_source.log 2>&1 || { cat $(BUILD)/ci_cd_source.log; exit 1; }
	@$(MAKE) --no-print-directory ci-steps CI_LIST="$(CI_X2_STEPS)" > $(BUILD)/ci_x2.log 2>&1 & x2=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_LIST="$(CI_CD_STEPS)" > $(BUILD)/ci_commit_done.log 2>&1 & commit_done=$$!; \
	{ $(MAKE) --no-print-directory ci-steps CI_LIST="$(CI_1G25_STEPS)" > $(BUILD)/ci_1g25.log 2>&1; \
	  $(MAKE) --no-print-directory ci-steps CI_LIST="$(CI_4K_STEPS)" > $(BUILD)/ci_4k.log 2>&1; } & one_lane=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_LIST="$(CI_LP_STEPS)" > $(BUILD)/ci_lp.log 2>&1 & low_power=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_LIST="$(CI_STEPS)" > $(BUILD)/ci_release_1.log 2>&1; \
	wait $$x2; wait $$commit_done; wait $$one_lane; wait $$low_power; \
	cat $(BUILD)/ci_release_1.log $(BUILD)/ci_x2.log $(BUILD)/ci_commit_done.log $(BUILD)/ci_1g25.log $(BUILD)/ci_lp.log $(BUILD)/ci_4k.log; \
	passed=0; failed=0; \
	for log in $(BUILD)/ci_release_1.log $(BUILD)/ci_x2.log $(BUILD)/ci_commit_done.log $(BUILD)/ci_1g25.log $(BUILD)/ci_lp.log $(BUILD)/ci_4k.log; do \
	  set -- $$(tail -1 $$log | awk '$$2 == "passed," && $$4 == "failed" { print $$1, $$3 }'); \
	  if [ $$# -ne 2 ]; then echo "$$log ends without its count"; failed=$$((failed + 1)); continue; fi; \
	  passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)
