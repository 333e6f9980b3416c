# RELEASE 1.4 FROZEN LAYOUTS
# Kept outside the build: no makefile includes this file. Release 1.4 was rebuilt with it as part of
# flow/flow.mk at commit 45d670d, and it serves only there.
# A level named in FLOW_FROZEN keeps its layout after the setup ECO (5_2_eco_setup.odb) in its build
# folder as it stands, and none of the stages up to it runs, whatever input changed. The port ECO, the
# fill and the final files, views, hand-off and reports are made from it. A frozen file that is missing
# stops the build.
FLOW_FROZEN ?=
FLOW_FROZEN_FILES := 5_2_eco_setup.odb
$(foreach level,$(FLOW_FROZEN),$(addprefix build/$(level)/,$(FLOW_FROZEN_FILES))):
	@test -f $@ || { echo "flow: $@ is frozen (FLOW_FROZEN) and missing"; exit 1; }
