# Release 1.3's layout, rebuilt at its own commit by its own make target: release 1.2's layout from scratch there,
# checked against release 1.2's DEF, then the metal-only change on it. Its DEF is the start of sign-off's [frozen]
# check and the source of flow/footprint.def.

RELEASE_1_3 := 41157744314d98a21d14f219ab80355a4ef36b7c
# Release 1.2's layout repeats byte for byte only at the thread count of its release run
RELEASE_1_3_THREADS := 8
RELEASE_1_3_DIR   := $(BUILD)/release_1_3
RELEASE_1_3_FINAL := $(RELEASE_1_3_DIR)/build/flow/results/asap7/$(DESIGN)/release_1_3/6_final

.PHONY: release-1.3
release-1.3: $(RELEASE_1_3_FINAL).def
$(RELEASE_1_3_FINAL).def:
	rm -rf $(RELEASE_1_3_DIR)
	git clone -q --shared --no-checkout $(ROOT) $(RELEASE_1_3_DIR)
	git -C $(RELEASE_1_3_DIR) checkout -q $(RELEASE_1_3)
	$(MAKE) --no-print-directory -C $(RELEASE_1_3_DIR) metal-eco NUM_CORES=$(RELEASE_1_3_THREADS) > $(RELEASE_1_3_DIR).log 2>&1 \
	  || (tail -20 $(RELEASE_1_3_DIR).log; exit 1)
	@test -s $@ && echo "release 1.3 rebuilt from $(RELEASE_1_3) in $(RELEASE_1_3_DIR)"
