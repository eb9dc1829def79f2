54e45078fd1a0c4e520b71a9db81fbb6317636606195d541788250eea2c5269c  build/parser_lane/results/6_final.def
a35ef1e57e69829e70d435b7d5a4cd20d479a14985a952b94c32377979215b02  build/parser_merge/results/6_final.def
97bf7f94d9fdc558e42d8e9d66c7b61bc7beb135236e82b0270f02a53190ae7d  build/parser/results/6_final.def
