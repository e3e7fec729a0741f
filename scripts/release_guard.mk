# RELEASE GUARD
# The files that releases 1.0 and 1.1 build from must stay as they were at 3a225de, or as listed in
# flow/release_accepted.txt. make release-inputs rewrites flow/release_inputs.txt, which is committed.
.PHONY: release-inputs release-guard release-guard-selftest
release-inputs:
	python3 scripts/release_inputs.py

release-guard:
	@python3 scripts/release_inputs.py --check

# SELF-TEST
# Two copies of three listed files with their manifest lines, one accepted. One byte of rtl/rxv_top.sv
# is changed in the bad copy, and the check must name that file alone. A garbled, a missing and an
# empty manifest must fail too.
RELEASE_GUARD_CASE   := build/release-guard
RELEASE_GUARD_FILES  := Makefile constraints/rxv_func.sdc rtl/rxv_top.sv
RELEASE_GUARD_BROKEN := rtl/rxv_top.sv

release-guard-selftest:
	@rm -rf $(RELEASE_GUARD_CASE)
	@for tree in good bad; do \
	  mkdir -p $(RELEASE_GUARD_CASE)/$$tree/flow; \
	  head -1 flow/release_inputs.txt > $(RELEASE_GUARD_CASE)/$$tree/flow/release_inputs.txt; \
	  for file in $(RELEASE_GUARD_FILES); do \
	    awk -v path=$$file '($$1 == "accepted" ? $$3 : $$2) == path' flow/release_inputs.txt \
	      >> $(RELEASE_GUARD_CASE)/$$tree/flow/release_inputs.txt; \
	    mkdir -p $(RELEASE_GUARD_CASE)/$$tree/$$(dirname $$file); \
	    cp $$file $(RELEASE_GUARD_CASE)/$$tree/$$file; \
	  done; \
	done
	@printf 'X' | dd of=$(RELEASE_GUARD_CASE)/bad/$(RELEASE_GUARD_BROKEN) bs=1 count=1 conv=notrunc status=none
	@head -1 flow/release_inputs.txt > $(RELEASE_GUARD_CASE)/empty.txt
	@guard() { case=$$1; shift; echo "--- $$case"; \
	    python3 scripts/release_inputs.py --check "$$@" > $(RELEASE_GUARD_CASE)/$$case.log 2>&1; \
	    echo $$? > $(RELEASE_GUARD_CASE)/$$case.status; cat $(RELEASE_GUARD_CASE)/$$case.log; }; \
	  guard good --root $(RELEASE_GUARD_CASE)/good; \
	  guard bad --root $(RELEASE_GUARD_CASE)/bad; \
	  guard garbled --root $(RELEASE_GUARD_CASE)/good --manifest tests/cases/release_inputs_garbled.txt; \
	  guard missing --root $(RELEASE_GUARD_CASE)/good --manifest $(RELEASE_GUARD_CASE)/none.txt; \
	  guard empty --root $(RELEASE_GUARD_CASE)/good --manifest $(RELEASE_GUARD_CASE)/empty.txt; \
	  log() { echo $(RELEASE_GUARD_CASE)/$$1.log; }; status() { cat $(RELEASE_GUARD_CASE)/$$1.status; }; \
	  good=0; bad=0; garbled=0; missing=0; empty=0; \
	  if [ "$$(status good)" -eq 0 ] && grep -qx 'PASS release-guard 2 files equal to 3a225de, 1 accepted' $$(log good); then good=1; fi; \
	  if [ "$$(status bad)" -ne 0 ] && [ "$$(grep -c '^FAIL' $$(log bad))" -eq 2 ] \
	    && grep -qx 'FAIL release-guard $(RELEASE_GUARD_BROKEN) differs from 3a225de' $$(log bad) \
	    && grep -qx 'FAIL release-guard 1 of 3 files differ' $$(log bad); then bad=1; fi; \
	  if [ "$$(status garbled)" -ne 0 ] && grep -q '^FAIL release-guard .*garbled.txt line 3 is not parsed' $$(log garbled); then garbled=1; fi; \
	  if [ "$$(status missing)" -ne 0 ] && grep -q '^FAIL release-guard no manifest' $$(log missing); then missing=1; fi; \
	  if [ "$$(status empty)" -ne 0 ] && grep -q '^FAIL release-guard .* lists no file' $$(log empty); then empty=1; fi; \
	  echo "unchanged copy passed: $$good, changed byte found alone: $$bad, garbled line found: $$garbled," \
	    "missing manifest found: $$missing, empty manifest found: $$empty"; \
	  if [ $$good$$bad$$garbled$$missing$$empty = 11111 ]; then echo "PASS release-guard-selftest"; \
	  else echo "FAIL release-guard-selftest"; exit 1; fi
