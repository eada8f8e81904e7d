.PHONY: spare-distance spare-distance-fails

spare-distance:
	CHECKED_DB=$(signoff_db) openroad -no_init -exit -threads 1 scripts/spare_distance.tcl

# on a copy without the island that leaves a register farthest away, and on one with a spare that
# drives a net from tied inputs, passing only when the check fails
spare-distance-fails:
	CHECKED_DB=$(signoff_db) CASE_DIR=$(checks_out)/cases \
		openroad -no_init -exit -threads 1 tests/cases/spare_distance_fails.tcl
	CHECKED_DB=$(signoff_db) CASE_DIR=$(checks_out)/cases \
		openroad -no_init -exit -threads 1 tests/cases/spare_used_fails.tcl
