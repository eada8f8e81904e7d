.PHONY: unit-mbist

# memory bist controller, tap and srams, with a stuck cell for the status checks
unit-mbist:
	$(MAKE) --no-print-directory -C tests/unit/mbist run THREADS=$(THREADS)
