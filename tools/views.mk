# HAND-OFF VIEWS
# Kept apart from tools.mk, whose content stamp starts the whole flow again on every change.
# The router's first line in every file that it writes; the committed views carry their own instead.
ROUTER_HEADER = generated-by: laypnr
