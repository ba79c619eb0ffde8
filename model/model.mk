# Testbench cases from the reference model

.PHONY: model
model:
	python3 model/hrw_cases.py --out tests/cases
