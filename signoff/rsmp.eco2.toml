# ECO 2 REVISION, MODE-HOP BLANKING ON TOP OF ECO 1
design = "build/eco2/src/design.json"
