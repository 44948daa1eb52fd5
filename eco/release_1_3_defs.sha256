ae8f90014c10c0356cd2e4615fe6ba1705e564fb03ea805cefb20c53731817e0  build/release_1_3/slice/7_eco.def
6f5e47f2d43002176927e99f7ce5385aa8ef0340ea174225082a8688042a5633  build/release_1_3/eco/7_eco.def
