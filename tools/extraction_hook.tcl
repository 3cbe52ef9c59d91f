# Extraction options

# Keep the parasitics of a layout with shorts
# The extractor refuses a layout whose wires touch another net's. The router's report already
# counts each such fault, and the hand-off and the flow gate still need parasitics while routing is closed.
set extraction_options {-allow_connection_faults}
