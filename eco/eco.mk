MODEL_PYTHON ?= python3
ECO_COPY := build/eco/src
ECO_CHANGES := eco/qru_slice_rounding.patch eco/qru_top_tiny_diagonal.patch

.PHONY: eco-src eco-cases eco-bench eco-verify

# ECO revision of both levels: the frozen RTL and bench with both changes, the slice's first. sign-off of both ECO
# configurations reads this copy, so it is made again whenever the content of its inputs differs from the copy's,
# whatever their dates
ECO_COPY_INPUTS := $(ECO_CHANGES) $(sort $(wildcard rtl/*.sv rtl/macros/*.sv)) tb/qru_tb.sv

eco-src:
	hash=$$(cat $(ECO_COPY_INPUTS) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ "$$(cat $(ECO_COPY)/.patched 2>/dev/null)" != "$$hash" ]; then \
	  rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY) && cp -r rtl tb $(ECO_COPY)/ || exit 1; \
	  for change in $(ECO_CHANGES); do \
	    patch -p1 --forward --no-backup-if-mismatch -d $(ECO_COPY) -i $(CURDIR)/$$change || exit 1; \
	  done; \
	  echo $$hash > $(ECO_COPY)/.patched; \
	fi

# expected results of the ECO revision, in tests/cases/eco
eco-cases:
	$(MODEL_PYTHON) model/gen_eco_cases.py

eco-bench: eco-src
	signoff run signoff/qru_top_eco.toml --only lock,design,bench --out build/signoff/bench/qru_top_eco
	signoff run signoff/qru_slice_eco.toml --only lock,design,bench --out build/signoff/bench/qru_slice_eco

eco-verify: eco-src
	signoff run signoff/qru_top_eco.toml --only coverage,mutants --out build/signoff/verify/qru_top_eco
	signoff run signoff/qru_slice_eco.toml --only coverage,mutants --out build/signoff/verify/qru_slice_eco
