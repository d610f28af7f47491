# BASE REVISION
design = "design.json"

[files]
synth = "build/rsmp/synth/rsmp.v"
def = "build/rsmp/final/rsmp.def"
gds = "build/rsmp/final/rsmp.gds"
