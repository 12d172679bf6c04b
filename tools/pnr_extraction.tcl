# EXTRACTION ENGINE
# The layout tool's current extraction engine read the kit's slow rules 0.12 ns of setup slack below
# sign-off's extraction of the released layout, and the engine of its commit e6c046fa within 25 ps of
# it at the slow corner and 3 ps of hold at the fast corner (run eco1). Timing after
# routing takes the older engine.
set_extraction_version e6c046fa
