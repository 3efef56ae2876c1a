# REFERENCE MODEL
# numpy is held to one thread so that the checks and the cases run alike on a shared machine.
MODEL_PYTHON = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: model cases

model:
	$(MODEL_PYTHON) model/check_model.py

cases:
	$(MODEL_PYTHON) model/make_cases.py
