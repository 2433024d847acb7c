# Continuous integration, the README's test command: the flow through placement
# with its gates, the floorplan check and its failing case, equivalence, the
# early sign-off run, sign-off's function checks on the RTL and bench (the
# bench, coverage and mutants), the bench's own checkers and their damaged
# copies, and the hand-off views built from the routed layout and checked. Then
# the interrupt enable ECO: the bench with its checkers and sign-off's function
# checks on the patched copy, the ECO's layout proved equal to the patched RTL, and
# its hand-off views. Then the two-lane derivative: its bench with its checkers and
# their damaged copies, sign-off's function checks, the flow through placement with
# its gates and the floorplan check, the early sign-off run, and equivalence.

CI_STEPS := ci-flow ci-flow-fails check check-fails ci-equivalence ci-early ci-function \
	bench-checks bench-checks-fails handoff eco-bench eco-function eco-equivalence eco-handoff \
	x2-bench x2-bench-fails x2-function x2-ci-flow x2-ci-flow-fails x2-check x2-check-fails x2-ci-early x2-ci-equivalence

.PHONY: ci ci-function

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)
