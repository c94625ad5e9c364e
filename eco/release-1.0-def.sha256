c0042f9dcaf542e96d0fec1f53f19a28599e8b725f6b81a625d937cf4a2874ce  6_final.def
