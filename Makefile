# ----------------------------------------------------------------------
# Makefile   build of the irlc block
# ----------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include flow/scan.mk
include tools/random_start.mk
include tools/port_gates.mk
include flow/views.mk
include tests/tests.mk
include scripts/checks.mk
include tools/equiv.mk
include flow/picture.mk
include formal/formal.mk
