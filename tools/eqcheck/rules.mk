# EQUIVALENCE
# The last netlist of the partition's CI flow against its RTL, scan held off. The RTL is read
# with the level's defines, so the four-engine partition is proved against four engines.
EQUIV_LEVEL ?= $(PARTITION)
EQUIV_NETLIST ?= build/$(EQUIV_LEVEL)/place.v
EQUIV_HINTS ?= build/$(EQUIV_LEVEL)/hints

.PHONY: equivalence
equivalence:
	EQUIV_LIBS="$(SS_LIBS) $(MACRO_LIBS)" EQUIV_BOXES="$(MACROS)" EQUIV_TOP=$(PARTITION_MODULE) \
	  EQUIV_DEFINES="$(RTL_DEFINES)" THREADS=4 \
	  tools/eqcheck/run.sh $(EQUIV_LEVEL) $(EQUIV_NETLIST) $(EQUIV_HINTS)
