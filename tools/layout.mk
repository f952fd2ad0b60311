# ============================================================================
# layout.mk : place-and-route executable of the layout flow
# ============================================================================

# laypnr runs the OpenROAD flow scripts and their hooks unchanged
OPENROAD_EXE ?= /usr/local/bin/laypnr
