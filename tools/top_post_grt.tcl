# Top after global routing, on the router

# End the cures of nets that neighbours could throw
# The router's repair otherwise buffers nets into or over the lanes against crosstalk, which no limit of
# the design asks for: the routed top's ECO put 768 such nets among its 1,796 design-rule buffers (top run
# 35a), and a design-rule repair on the global routes with them put in 27,443 buffers (top run 36b). The
# setting is kept in the database, so the ECO on the routed top keeps it.
set_signoff_parts -noise_cures 0
