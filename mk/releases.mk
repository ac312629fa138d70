# EARLIER RELEASES
# Each release is rebuilt from its own commit, checked out in a folder of its
# own, by that commit's make signoff. No locked files lie beside such a
# checkout, so the sign-off command finds its lock check not applicable there.
RELEASE_COMMIT_1.0 := 879811d
RELEASE_COMMIT_1.1 := f667c38
RELEASE_COMMIT_1.2 := 2b6a1dc
RELEASE_BUILD := $(BUILD)/release

.PHONY: release-1.0 release-1.1 release-1.2

release-1.0 release-1.1 release-1.2: release-%:
	rm -rf $(RELEASE_BUILD)/$*
	mkdir -p $(RELEASE_BUILD)
	git clone -q --no-checkout $(CURDIR) $(RELEASE_BUILD)/$*
	git -C $(RELEASE_BUILD)/$* checkout -q $(RELEASE_COMMIT_$*)
	$(MAKE) -C $(RELEASE_BUILD)/$* signoff JOBS=$(JOBS) THREADS=$(THREADS) 2>&1 | tee $(RELEASE_BUILD)/$*.log; \
	status=$${PIPESTATUS[0]}; echo "release $* (commit $(RELEASE_COMMIT_$*)): make signoff exit $$status"; exit $$status
