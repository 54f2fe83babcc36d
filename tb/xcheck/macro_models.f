rtl/macro_models/fakeregfile_128x64.sv
rtl/macro_models/fakeram7_64x256.sv
rtl/macro_models/fakeram7_256x32.sv
