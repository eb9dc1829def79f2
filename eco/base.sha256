3fb2877895cb92167b9cbde131198fbc845a2ed208d17b1c16bda9f764ee3ef3  build/parser_lane/results/6_final.def
a35ef1e57e69829e70d435b7d5a4cd20d479a14985a952b94c32377979215b02  build/parser_merge/results/6_final.def
97bf7f94d9fdc558e42d8e9d66c7b61bc7beb135236e82b0270f02a53190ae7d  build/parser/results/6_final.def
