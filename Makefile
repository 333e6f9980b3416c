SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: ci test docs unit bench-lane bench-top mutants-lane mutants-top early-lane early-top signoff

# CI
ci:
	scripts/ci.sh

test: ci

# DOCUMENTS
docs:
	@set -e; for file in doc/*.rst README.rst runs/*.rst; do [ -f "$$file" ] || continue; python3 -m docutils --halt=warning "$$file" /dev/null; done
	@ls doc/*.rst > /dev/null

# SIGN-OFF GROUPS USED BY CI
bench-lane:
	$(SIGNOFF) run signoff/frm_lane.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_lane_bench

bench-top:
	$(SIGNOFF) run signoff/frm_top.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_top_bench

mutants-lane:
	$(SIGNOFF) run signoff/frm_lane.toml --only mutants -j $(THREADS) --out build/signoff/ci_lane_mutants

mutants-top:
	$(SIGNOFF) run signoff/frm_top.toml --only mutants -j $(THREADS) --out build/signoff/ci_top_mutants
