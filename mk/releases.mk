# Releases 2.0 and 1.2 from their own sources. Both were signed off from one commit (RELEASE_2_0_COMMIT):
# release 2.0 with PART=2.0 there, release 1.2 with PART=1.2 (release 1.1's routed layout, built from its own
# commit, with the metal-only change on top). Their sources are that commit's, unpacked into a tree beside the
# project (RELEASES_TREE), where each builds with its own make into its own build folder. The sign-off reads
# the project's root beside that tree, as it does for this one.
#
#   make rebuild-2.0   the layout, then final.def and the synthesised netlist against their committed SHA-256
#   make signoff-2.0   the full sign-off of release 2.0 and its own checks, in its tree
#   make rebuild-1.2   the same for release 1.2 (final.def of the metal-only change, netlist of its RTL)
#   make signoff-1.2
RELEASE_2_0_COMMIT := 09ff593c09c1fedbb274a87c02ba7ea2c91c12ad
RELEASES_TREE ?= $(abspath ..)/cme-release-2.0
RELEASE_SUMS := eco/releases.sha256

.PHONY: release-sources rebuild-2.0 rebuild-1.2 signoff-2.0 signoff-1.2 check-release-sums check-release-sums-fails

# The tree is unpacked afresh unless it holds that commit already. Release 1.2's base unpacks release 1.1's
# commit in turn, which needs this repository (GIT_DIR); every other step runs without it.
release-sources:
	if test "$$(cat $(RELEASES_TREE)/.commit 2>/dev/null)" != $(RELEASE_2_0_COMMIT); then \
		git cat-file -e $(RELEASE_2_0_COMMIT)^{commit} || { echo "the clone does not hold commit $(RELEASE_2_0_COMMIT)"; exit 1; }; \
		rm -rf $(RELEASES_TREE) && mkdir -p $(RELEASES_TREE); \
		git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASES_TREE); \
		echo $(RELEASE_2_0_COMMIT) > $(RELEASES_TREE)/.commit; \
	fi
	cd $(RELEASES_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL GIT_DIR=$(abspath .git) \
		make --no-print-directory base-sources PART=1.2

# the release's own make, without this make's variables
RELEASE_MAKE = cd $(RELEASES_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u FLOW_SETTINGS \
	-u CORE_PERIOD_PS make --no-print-directory

# Each line of eco/releases.sha256 is a SHA-256 and a path inside the releases' tree.
define check_release_sums
	cd $(RELEASES_TREE) && grep -E '$(1)' $(abspath $(RELEASE_SUMS)) | sha256sum --check --strict
endef

rebuild-2.0: release-sources
	$(RELEASE_MAKE) layout PART=2.0
	$(call check_release_sums,build/g1200/)

rebuild-1.2: release-sources
	$(RELEASE_MAKE) synth layout PART=1.2
	$(call check_release_sums,build/(synth|layout)/)

signoff-2.0: release-sources
	$(RELEASE_MAKE) signoff PART=2.0

signoff-1.2: release-sources
	$(RELEASE_MAKE) signoff PART=1.2

# A tree with one changed byte in a listed file must fail the comparison.
check-release-sums-fails:
	rm -rf $(BUILD)/release_sums_bad && mkdir -p $(BUILD)/release_sums_bad/build/g1200/flow
	sed -n '/build\/g1200\/flow\/final.def/p' $(RELEASE_SUMS) > $(BUILD)/release_sums_bad/sums
	printf 'not the signed-off layout\n' > $(BUILD)/release_sums_bad/build/g1200/flow/final.def
	! ( cd $(BUILD)/release_sums_bad && sha256sum --check --strict sums )
	echo "a changed final.def fails the comparison of the releases' files"
