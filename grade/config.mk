# TRP flow settings, 1.1 GHz speed grade

include $(abspath $(dir $(DESIGN_CONFIG))../flow/config.mk)

# Design
GRADE_TREE := $(TRP_ROOT)/build/grade/tree

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(GRADE_TREE)/rtl/*.sv))
export SDC_FILE = $(TRP_CONSTRAINTS)/trp_1100_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Floorplan
export DIE_AREA := $(shell tclsh $(TRP_ROOT)/grade/outline.tcl die)
export CORE_AREA := $(shell tclsh $(TRP_ROOT)/grade/outline.tcl core)

# Placement

# Clock tree

# Routing

# Final report
