# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
# Clock gate that synthesis adds beside the instantiated ones, for groups of at least
# SYNTH_CLOCK_GATE_BITS registers. An empty cell turns inference off.
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_BITS ?= 8

# LAYOUT
# The layout tool takes OpenROAD's Tcl, so the stage scripts in flow/ run unchanged on openroad.
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# LOG CHECKS
# A constraint whose object list matches nothing stops the flow.
CONSTRAINTS_MATCH := ! grep -E "STA-03(49|5[0-9]|6[0-9]).*not found|STA-0471"

# PICTURES
# The layout tool draws none, so pictures come from OpenROAD's viewer without a display.
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# LAYOUT OPTIONS AND HOOKS OF ITS OWN
# Repair also buffers the nets of ports under case analysis, so scan_en gets its tree.
REPAIR_DESIGN_ARGS := -case_ports
PLACE_REPORTS_TCL := tools/hooks/place_reports.tcl

# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it. Clock pin slew is held
# under the 60 ps that sign-off allows at the typical corner.
CTS_ARGS := -max_skew 30 -max_slew 60

# ROUTING
# Turns off the repairs against crosstalk.
ROUTE_SETTINGS_TCL := tools/hooks/route_settings.tcl
# A detailed route that has not converged after 40 minutes stops with its markers left.
DETAILED_ROUTE_ARGS := -droute_time_limit 2400
