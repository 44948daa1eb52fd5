bf5ef390fdd0662d40fd641ed886044198c5c7782d0e90029072b2d2f83563b1  build/compact/slice/eco/7_eco.def
17a41dcfb1741baf5545e82afa099df682a266cafbd56499ab497c6e83a84ed4  build/compact/csitx/eco/7_eco.def
