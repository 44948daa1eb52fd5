7952315da49b7123666a4288e111e5ed7ef5400d86a992f482edea74a3fa3763  build/release_2_1/slice/eco/7_eco.def
17a41dcfb1741baf5545e82afa099df682a266cafbd56499ab497c6e83a84ed4  build/release_2_1/csitx/eco/7_eco.def
