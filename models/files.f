models/asap7_cells.v
models/fakeregfile_64x64.v
models/fakeram_256x128.v
models/fakeram_256x64.v
