# Spares and hold margin, a physical change on the routed database of release 1.1
ECO_KIND := physical
ECO_BASE := build/flow
