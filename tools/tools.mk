# Tools that run the flow's steps
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEWER := openroad

THREADS ?= 8
SYNTH_EFFORT ?= medium

# Synthesis reads its settings from the environment
SYNTH_RUN = $(SYNTH) --run-record $(BUILD)/logs/synth.run.json tools/synth.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit
