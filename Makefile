# Chapala-TM build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include mk/stage.mk
include mk/synth.mk
include mk/size.mk
include model/model.mk
-include flow/flow.mk
include mk/layout_checks.mk
include mk/handoff.mk
include tests/own_checks.mk
include tests/scan.mk
include mk/signoff.mk
include mk/ci.mk

.PHONY: help
help:
	@echo "make model      protocol models (Murphi, outside CI)"
	@echo "make synth      synthesis of chapala_tm into build/synth"
	@echo "make size-report cells, flip-flops, macros and area by unit, with the units kept as modules"
	@echo "make eq         equivalence of the last netlist with the RTL"
	@echo "make bench      top-level testbench runs on the RTL"
	@echo "make checks     own checks: model self-test, four-state reset, random start, clock phases, scan shift, bound checks"
	@echo "make check-names  the netlist's flip-flops paired with the RTL's registers by name"
	@echo "make place      floorplan, grid, scan and placement into build/flow"
	@echo "make route      clock tree and routing"
	@echo "make layout-image-routed  picture of the routed layout"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off command"
	@echo "make handoff    GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC for integration"
	@echo "make ci         what CI runs"
