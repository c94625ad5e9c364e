28c68d50ef32a7d25ab68b951e89567df975d3299ff30c876e7d8f0d681e2096  6_final.def
