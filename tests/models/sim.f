tests/models/fakeram_256x128.v
tests/models/fakeram_256x64.v
tests/models/ICGx1_ASAP7_75t_L.v
