# RELEASE 1.1 ECO
# The frozen sources of release 1.0 stay as they are; make applies the patches of eco/ to a
# copy of rtl/, model/ and tb/ under build/eco/src, and the ECO works from that copy.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

$(eval $(call stamp_rule,eco,src,$(wildcard rtl/*.sv model/*.sv tb/*.sv) $(ECO_PATCHES)))

$(ECO_SRC)/rtl/mcf_slice.sv: $(BUILD)/eco/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true

eco-src: $(ECO_SRC)/rtl/mcf_slice.sv

.PHONY: eco-src
