# wire estimates
# Signal wires are priced at the per-micron values that make the placement estimate agree on
# average with sign-off's extraction at the slow corner, fitted on the routed release layout.
# The platform's met1 values read long paths 0.17 ns optimistic, because routed wires run longer
# than their Steiner trees and sign-off extracts with the maximum rules.
set_wire_rc -signal -resistance 0.6e-3 -capacitance 0.20e-3
