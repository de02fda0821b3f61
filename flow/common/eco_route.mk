# ECO ROUTE TRIES
# Routes ECO_OUTPUT_placed.odb into ECO_OUTPUT.odb in up to $(6) incremental
# sessions and then one whole route from the guides (eco_route.tcl).
# A session that stops with DRT-1231 names a pin, whose net the next session
# routes again. A session that stops for any other reason (DRT-0206 inside the
# router, a net left unrouted) goes straight to the whole route, because
# another incremental session would start from the same wires.
#   $(1) flow command, $(2) the ECO's arguments, $(3) log folder,
#   $(4) output stage, $(5) extra pins file, $(6) incremental tries
ECO_ROUTE_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco_route.tcl

define eco_route_tries
@rm -f $(5); try=1; while :; do \
	  if [ $$try = all ]; then extra=ECO_DESTROY_ALL=1; else extra=; fi; \
	  log=$(3)/$(4)_route_$$try.log; \
	  if $(1) run RUN_SCRIPT=$(ECO_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=$(4)_route_$$try $(2) $$extra; then \
	    echo "ECO routed at try $$try"; break; \
	  fi; \
	  if [ $$try = all ]; then echo "ECO route failed at try all"; exit 1; fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log | head -n 1); \
	  if [ -n "$$pin" ] && [ $$try -lt $(6) ]; then \
	    echo "$$pin" >> $(5); try=$$((try + 1)); \
	  else \
	    echo "ECO route try $$try stopped with no pin to add or no try left; routing every net"; try=all; \
	  fi; \
	done
endef
