# ECO 1 REVISION, STORED TERM ROUNDED HALF TO EVEN
design = "build/eco1/src/design.json"
