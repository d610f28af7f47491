# BASE REVISION
design = "design.json"

[files]
synth = "build/rsmp/synth/rsmp.v"
def = "build/rsmp/final/rsmp.def"
gds = "build/rsmp/final/rsmp.gds"

[[rebuilt]]
committed = "views/base/*.lef"
built = "build/rsmp/views/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/rsmp/views/*.lib"
