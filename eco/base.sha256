8497f323f27ebfdeea5fc1b17323ae7ebc94e7b54d1d98bc4f0cc099f6811c51  build/parser/results/6_final.def
b2e1a6b4571a96c8ad6c4b27bbc4ff47cf667f7ae71e1ea5d0363ee172f2ce21  build/parser_lane/results/6_final.def
ec789c1d21454a64ca25745bbeec074df4ed733af4eb84f8e9fe08e64ad9bf42  build/parser_merge/results/6_final.def
