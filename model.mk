# Reference model: self-checks, case regeneration and the floating-point comparison

PYTHON ?= python3
MODEL_BUILD := $(BUILD)/model
MODEL_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: model cases

model:
	$(MODEL_ENV) $(PYTHON) model/self_check.py
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py $(MODEL_BUILD)/cases
	for name in $$(ls $(MODEL_BUILD)/cases); do \
	  diff -r $(MODEL_BUILD)/cases/$$name tests/cases/$$name || exit 1; \
	done
	$(MODEL_ENV) $(PYTHON) model/compare_cases.py tests/cases
	@# A corrupted expected packet must make the comparison fail.
	rm -rf $(MODEL_BUILD)/corrupt
	cp -r tests/cases/wl0 $(MODEL_BUILD)/corrupt
	sed -i '101y/0123456789abcdef/123456789abcdef0/' $(MODEL_BUILD)/corrupt/llr.hex
	if $(MODEL_ENV) $(PYTHON) model/compare_cases.py $(MODEL_BUILD)/corrupt; then \
	  echo "FAIL the corrupted LLR file was not detected"; exit 1; \
	else echo "pass the corrupted LLR file was detected"; fi
	set -o pipefail; $(MODEL_ENV) $(PYTHON) model/float_reference.py | tee $(MODEL_BUILD)/float_reference.txt

cases:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py tests/cases
