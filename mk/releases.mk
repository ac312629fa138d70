# EARLIER RELEASES
# Each release is rebuilt from its own commit, checked out in a folder of its
# own, by that commit's make signoff. No locked files lie beside such a
# checkout, so the sign-off command finds its lock check not applicable there.
RELEASE_COMMIT_1.0 := 879811d
RELEASE_COMMIT_1.1 := f667c38
RELEASE_COMMIT_1.2 := 2b6a1dc
RELEASE_COMMIT_2.0 := b4abc96
RELEASE_COMMIT_2.1 := d5fcdbb
RELEASE_COMMIT_2.2 := 1ef5995
RELEASE_COMMIT_2.3 := f860bbc
RELEASE_COMMIT_compact-1.0 := 537c477
RELEASE_BUILD := $(BUILD)/release

# Release 2.0 was built and signed off at eight threads and eight jobs. Its
# layout repeats exactly only at that count, so the count is pinned here.
RELEASE_THREADS_2.0 := 8
RELEASE_JOBS_2.0 := 8
RELEASE_DEF_2.0 := $(RELEASE_BUILD)/2.0/build/flow/eco/$(TOP).def
RELEASE_GDS_2.0 := $(RELEASE_BUILD)/2.0/build/flow/eco/$(TOP).gds
RELEASE_ODB_2.0 := $(RELEASE_BUILD)/2.0/build/flow/eco/$(TOP).odb
RELEASE_2.0_KEY = $(RELEASE_COMMIT_2.0) threads $(RELEASE_THREADS_2.0) jobs $(RELEASE_JOBS_2.0)

.PHONY: release-1.0 release-1.1 release-1.2 release-2.0 release-2.0-hash release-2.1 release-2.2 release-2.3 \
	release-compact-1.0

release-1.0 release-1.1 release-1.2: release-%:
	rm -rf $(RELEASE_BUILD)/$*
	mkdir -p $(RELEASE_BUILD)
	git clone -q --no-checkout $(CURDIR) $(RELEASE_BUILD)/$*
	git -C $(RELEASE_BUILD)/$* checkout -q $(RELEASE_COMMIT_$*)
	$(MAKE) -C $(RELEASE_BUILD)/$* signoff JOBS=$(JOBS) THREADS=$(THREADS) 2>&1 | tee $(RELEASE_BUILD)/$*.log; \
	status=$${PIPESTATUS[0]}; echo "release $* (commit $(RELEASE_COMMIT_$*)): make signoff exit $$status"; exit $$status

# The signed-off DEF of release 2.0 must come back byte for byte. A finished
# build leaves its key beside its folder.
release-2.0:
	rm -rf $(RELEASE_BUILD)/2.0 $(RELEASE_BUILD)/2.0.done
	mkdir -p $(RELEASE_BUILD)
	git clone -q --no-checkout $(CURDIR) $(RELEASE_BUILD)/2.0
	git -C $(RELEASE_BUILD)/2.0 checkout -q $(RELEASE_COMMIT_2.0)
	$(MAKE) -C $(RELEASE_BUILD)/2.0 signoff JOBS=$(RELEASE_JOBS_2.0) THREADS=$(RELEASE_THREADS_2.0) 2>&1 | tee $(RELEASE_BUILD)/2.0.log; \
	status=$${PIPESTATUS[0]}; echo "release 2.0 (commit $(RELEASE_COMMIT_2.0)): make signoff exit $$status"; exit $$status
	$(MAKE) --no-print-directory release-2.0-hash
	echo "$(RELEASE_2.0_KEY)" > $(RELEASE_BUILD)/2.0.done

release-2.0-hash:
	@test -f $(RELEASE_DEF_2.0) || { echo "release 2.0: no DEF at $(RELEASE_DEF_2.0)"; exit 1; }
	@expected=$$(awk '{print $$1}' runs/release_2p0_def.sha256); \
	measured=$$(sha256sum $(RELEASE_DEF_2.0) | awk '{print $$1}'); \
	echo "release 2.0 DEF SHA-256 $$measured (recorded $$expected)"; \
	test -n "$$expected" && test "$$measured" = "$$expected"

# Release 2.1 is the ECO of its commit's mk/tx_eco.mk on release 2.0, which
# that commit's make signoff rebuilds first. Releases 2.2 and 2.3 are their
# commits' make signoff, and the compact derivative 1.0 its commit's make
# signoff-compact. Each DEF must come back with the hash recorded at its
# release.
RELEASE_TARGET_2.1 := signoff
RELEASE_DEF_2.1 := build/tx/eco/$(TOP).def
RELEASE_HASH_2.1 := runs/release_2p1_def.sha256
RELEASE_TARGET_2.2 := signoff
RELEASE_DEF_2.2 := build/flow/eco/$(TOP).def
RELEASE_HASH_2.2 := runs/release_2p2_def.sha256
RELEASE_TARGET_2.3 := signoff
RELEASE_DEF_2.3 := build/flow/eco/$(TOP).def
RELEASE_HASH_2.3 := runs/release_2p3_def.sha256
RELEASE_TARGET_compact-1.0 := signoff-compact
RELEASE_DEF_compact-1.0 := build/compact/flow/eco/$(TOP).def
RELEASE_HASH_compact-1.0 := runs/compact_1p0_def.sha256

release-2.1 release-2.2 release-2.3 release-compact-1.0: release-%:
	rm -rf $(RELEASE_BUILD)/$*
	mkdir -p $(RELEASE_BUILD)
	git clone -q --no-checkout $(CURDIR) $(RELEASE_BUILD)/$*
	git -C $(RELEASE_BUILD)/$* checkout -q $(RELEASE_COMMIT_$*)
	$(MAKE) -C $(RELEASE_BUILD)/$* $(RELEASE_TARGET_$*) JOBS=$(JOBS) THREADS=8 2>&1 | tee $(RELEASE_BUILD)/$*.log; \
	status=$${PIPESTATUS[0]}; echo "release $* (commit $(RELEASE_COMMIT_$*)): make $(RELEASE_TARGET_$*) exit $$status"; exit $$status
	@expected=$$(awk '{print $$1}' $(RELEASE_HASH_$*)); \
	measured=$$(sha256sum $(RELEASE_BUILD)/$*/$(RELEASE_DEF_$*) | awk '{print $$1}'); \
	echo "release $* DEF SHA-256 $$measured (recorded $$expected)"; \
	test -n "$$expected" && test "$$measured" = "$$expected"
