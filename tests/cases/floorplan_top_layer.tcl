# Slice routing up to M7

set max_layer M7
set signal_layers M2-M7
