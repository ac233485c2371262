# ECO revision sources

# The frozen design stays in rtl/, tb/, model/ and tests/. The ECO revision is those folders with
# every patch in eco/ applied, in a copy under build/.
ECO_TREE ?= build/eco/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-tree

# Copy the frozen sources and apply the patches
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb model tests constraints models $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-tree: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_TREE) <$$patch || exit 1; \
	done
	@echo "eco-tree: $(ECO_TREE) holds the ECO revision ($(words $(ECO_PATCHES)) patches)"

# ECO revision function checks
ECO_SIGNOFF_CONFIG = signoff/trp_eco.toml

.PHONY: eco-cases function-eco

# Write the cases with the patched generator, so they always follow the patched model
eco-cases:
	cd $(ECO_TREE) && $(PYTHON) tests/gen_cases.py --eco

# Build the tree and its cases, then run the function checks
function-eco:
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory eco-cases
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-eco
