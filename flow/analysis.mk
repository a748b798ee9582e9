# BUMP PITCH ANALYSIS
# Not sign-off: each configuration is the top's own with an analysis array in place of its bump file. The
# 1,200 MHz grade's arrays are centred on its own outline, as its sign-off array is.
ANALYSIS := build/analysis$(if $(GRADE),_$(GRADE))
BUMP_PITCHES ?= 50 65 70 100
ANALYSIS_CORES ?= 4

.PHONY: bump-pitch-analysis
.PRECIOUS: $(ANALYSIS)/bumps_pitch%.toml $(ANALYSIS)/$(TOP_NAME)_pitch%.toml

$(ANALYSIS)/bumps_pitch%.toml: $(TOP_OUT)/fanon_rast.def flow/fanon_rast/bump_sources.py
	mkdir -p $(@D)
	python3 flow/fanon_rast/bump_sources.py --def $< $(BUMP_ARRAY) --pitch $* --out $@ --table $(ANALYSIS)/bumps_pitch$*.tsv

$(ANALYSIS)/$(TOP_NAME)_pitch%.toml: signoff/$(TOP_NAME).toml $(ANALYSIS)/bumps_pitch%.toml
	sed -e '1i # Analysis at a $* um bump pitch, not for sign-off' \
	  -e 's|"$(BUMPS)"|"$(ANALYSIS)/bumps_pitch$*.toml"|' $< > $@
	grep -q '"$(ANALYSIS)/bumps_pitch$*.toml"' $@
	signoff validate $@

# The run's verdict is left aside: at a coarse pitch the ir check fails, and that is a result. The figures are
# read from its report, and a run without both rails' drops fails here.
$(ANALYSIS)/drop_pitch%.tsv: $(ANALYSIS)/$(TOP_NAME)_pitch%.toml
	signoff run $< --only power,ir --out $(ANALYSIS)/pitch$* -j $(ANALYSIS_CORES) || true
	python3 flow/fanon_rast/bump_pitch.py --limits signoff/$(TOP_NAME).limits.toml --out $@ $(ANALYSIS)/pitch$*

bump-pitch-analysis: $(BUMP_PITCHES:%=$(ANALYSIS)/drop_pitch%.tsv)
	python3 flow/fanon_rast/bump_pitch.py --limits signoff/$(TOP_NAME).limits.toml --out $(ANALYSIS)/bump_pitch.tsv \
	  $(BUMP_PITCHES:%=$(ANALYSIS)/pitch%)
