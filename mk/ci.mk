.PHONY: ci function-checks

ci: function-checks unit-mbist antenna-strict-fails
	.ci/flow_ci.sh

# bench on the RTL with coverage and mutants, the lock and the design description
function-checks:
	signoff run signoff/current_fw.toml --only lock,design,bench,coverage,mutants --out build/ci/function
