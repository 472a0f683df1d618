# function checks of both levels on every landing
SIGNOFF_CI := build/ci

.PHONY: ci-function xcheck eco-route-tries

ci-function:
	$(SIGNOFF) run signoff/erdenet_bnd.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/erdenet_bnd
	$(SIGNOFF) run signoff/bnd_channel.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/bnd_channel
	bash tests/run_xcheck.sh

xcheck:
	bash tests/run_xcheck.sh

# the ECO route's tries on stand-in router commands; the ECO route that they test is no longer part of the build
# (flow/erdenet_bnd/backend.mk), so CI does not run them
eco-route-tries:
	bash tests/eco_route_tries.sh
