# Design descriptions of the 900 MHz grade

GRADE_CASE := build/grade-designs-case

.PHONY: grade-designs-case

# Bad case: the bank's 900 MHz description with its clock back at 1.176 ns, beside untouched copies
# of the other three. The check must fail on that file and pass the top's.
grade-designs-case:
	rm -rf $(GRADE_CASE) && mkdir -p $(GRADE_CASE)/designs
	cp design.json $(GRADE_CASE)/
	cp designs/bpu_bank.json designs/bpu_900.json $(GRADE_CASE)/designs/
	sed 's/"period_ns": 1.111,/"period_ns": 1.176,/' designs/bpu_bank_900.json > $(GRADE_CASE)/designs/bpu_bank_900.json
	@grep -q '"period_ns": 1.176,' $(GRADE_CASE)/designs/bpu_bank_900.json \
		|| { echo "grade-designs-case: FAIL, the copy's period was not changed"; exit 1; }
	@if python3 scripts/grade_designs.py --check --root $(GRADE_CASE) 2>&1 | tee $(GRADE_CASE)/check.log; then \
		echo "grade-designs-case: FAIL, the check passed on a bank description at 1.176 ns"; exit 1; \
	fi
	@if grep -q '^FAIL  $(GRADE_CASE)/designs/bpu_bank_900.json: differs' $(GRADE_CASE)/check.log \
		&& grep -q '^PASS  $(GRADE_CASE)/designs/bpu_900.json' $(GRADE_CASE)/check.log; then \
		echo "grade-designs-case: PASS, the check fails on the bank's description alone"; \
	else \
		echo "grade-designs-case: FAIL, the check did not fail on the bank's description alone"; exit 1; \
	fi
