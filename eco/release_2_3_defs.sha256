7952315da49b7123666a4288e111e5ed7ef5400d86a992f482edea74a3fa3763  build/release_2_1/slice/eco/7_eco.def
a12613433fa88ed697ddde58c875b02ac72502da5211089be399164e83f3a193  build/release_2_3/csitx/eco/7_eco.def
