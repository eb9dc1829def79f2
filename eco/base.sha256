5c607c4b96c327ffde02a6d4e980a9571e60e2f13bc7343ec90733c7615a2adc  build/parser/results/6_final.def
b2e1a6b4571a96c8ad6c4b27bbc4ff47cf667f7ae71e1ea5d0363ee172f2ce21  build/parser_lane/results/6_final.def
b4227f0c8fbdacda25df1c60560560ca072f6b0b5a9ca36787b07a127591d75a  build/parser_merge/results/6_final.def
