# EQUIVALENCE
# The last netlist of the partition's CI flow against its RTL, scan held off.
EQUIV_LEVEL ?= cabac_enh
EQUIV_NETLIST ?= build/$(EQUIV_LEVEL)/place.v
EQUIV_HINTS ?= build/$(EQUIV_LEVEL)/hints

.PHONY: equivalence
equivalence:
	EQUIV_LIBS="$(SS_LIBS) $(MACRO_LIBS)" EQUIV_BOXES="$(MACROS)" THREADS=4 \
	  tools/eqcheck/run.sh $(EQUIV_LEVEL) $(EQUIV_NETLIST) $(EQUIV_HINTS)
