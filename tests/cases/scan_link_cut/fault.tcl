# Flop 100 of the filter's chain 1 taken out of the chain, which is then one flop short
set fault link
set chain 1
set position 100
