# Synthesis of a patched copy, with the release's script
ECO_SYNTH_RUN = $(SYNTH) --run-record $(ECO_BUILD)/logs/synth.run.json tools/synth.tcl
