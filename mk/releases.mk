# Releases 2.0 and 1.2 from their own sources. Both were signed off from one commit (RELEASE_2_0_COMMIT):
# release 2.0 with PART=2.0 there, release 1.2 with PART=1.2 (release 1.1's routed layout, built from its own
# commit, with the metal-only change on top). Their sources are that commit's, unpacked into a tree beside the
# project (RELEASES_TREE), where each builds with its own make into its own build folder. The sign-off reads
# the project's root beside that tree, as it does for this one.
#
#   make rebuild-2.0   the layout, then the synthesised netlist against its committed SHA-256 and the stage
#                      DEFs against the archive's
#   make signoff-2.0   the full sign-off of release 2.0 and its own checks, in its tree
#   make rebuild-1.2   the netlist of its RTL, and the metal-only change on release 1.1's archived layout
#   make signoff-1.2
RELEASE_2_0_COMMIT := 09ff593c09c1fedbb274a87c02ba7ea2c91c12ad
RELEASES_TREE ?= $(abspath ..)/cme-release-2.0
RELEASE_SUMS := eco/releases.sha256

.PHONY: release-sources rebuild-2.0 rebuild-1.2 signoff-2.0 signoff-1.2 check-release-sums check-release-sums-fails \
	compare-def-fails

# The metal-only ECO stage reads release 1.1's archived layout (ECO_BASE_DIR), while make base, check-base-def
# and route-repeat (mk/release.mk) keep to its build from its own sources.
BASE_FLOW := $(ECO_BASE_SRC)/build/flow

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

# The archive keeps the signed-off final.def of each release, compressed, since a rebuild need not give it
# again, and release 1.1's place.def and database, which the metal-only ECO stage reads. files.sha256 holds
# the SHA-256 of the compressed files, stages.sha256 that of each file as signed off (RELEASE/FILE), with
# every stage DEF of a release for the comparison of a rebuild. An archived file is unpacked into
# $(ARCHIVE_BUILD) and checked against its signed-off SHA-256, and unpacked again only when the unpacked
# file differs.
ARCHIVE := archive
ARCHIVE_BUILD := $(BUILD)/archive

define unpack_archived
@sum=$$(awk -v name='$*$(suffix $@)' '$$2 == name { print $$1 }' $(ARCHIVE)/stages.sha256); \
test -n "$$sum" || { echo "ARCHIVE FAIL: $(ARCHIVE)/stages.sha256 lists no $*$(suffix $@)"; exit 1; }; \
if test "$$(sha256sum $@ 2>/dev/null | cut -d ' ' -f 1)" != "$$sum"; then \
	packed=release_$(subst .,_,$(*D))_$(*F)$(suffix $@).xz; \
	( cd $(ARCHIVE) && grep " $$packed$$" files.sha256 | sha256sum --check --strict --quiet ) \
		|| { echo "ARCHIVE FAIL: $(ARCHIVE)/$$packed is missing or not the archived file"; exit 1; }; \
	mkdir -p $(@D) && xz -dc $(ARCHIVE)/$$packed > $@.part; \
	test "$$(sha256sum < $@.part | cut -d ' ' -f 1)" = "$$sum" \
		|| { rm -f $@.part; echo "ARCHIVE FAIL: $(ARCHIVE)/$$packed does not unpack to the signed-off $*$(suffix $@)"; exit 1; }; \
	mv $@.part $@; \
	echo "$@ unpacked from $(ARCHIVE)/$$packed"; \
fi
endef

$(ARCHIVE_BUILD)/%.def: FORCE
	$(unpack_archived)

$(ARCHIVE_BUILD)/%.odb: FORCE
	$(unpack_archived)

# The rebuilt stage DEFs against the signed-off SHA-256, and final.def line by line against the archived one.
# $(1) release, $(2) folder of the rebuilt stage DEFs, $(3) further options of scripts/compare_def.py
define compare_release
python3 scripts/compare_def.py $(1) --sums $(ARCHIVE)/stages.sha256 --archived $(ARCHIVE_BUILD)/$(1)/final.def \
	--folder $(2) $(3)
endef

# A release's own stamps hold no host facts, so each stamp that its rebuild rewrote gets them in a file
# beside it (STAMP.host). $(1) the stamps' folder, $(2) a file made before the rebuild
REBUILD_MARK = $(RELEASES_TREE)/build/$@.started
define host_beside_stamps
for stamp in $$(find $(1) -maxdepth 1 -type f -newer $(2) ! -name '*.*'); do \
	{ $(HOST_FACTS); } > $$stamp.host; \
done
endef

rebuild-2.0: release-sources $(ARCHIVE_BUILD)/2.0/final.def
	mkdir -p $(RELEASES_TREE)/build && touch $(REBUILD_MARK)
	$(RELEASE_MAKE) layout PART=2.0
	$(call host_beside_stamps,$(RELEASES_TREE)/build/g1200/stamps,$(REBUILD_MARK))
	$(call check_release_sums,build/g1200/synth/)
	$(call compare_release,2.0,$(RELEASES_TREE)/build/g1200/flow)

# Release 1.2 is its metal-only change on release 1.1's signed-off layout, so the release's own ECO stage
# runs on the archived base (mk/metal_eco.mk), never on a rebuild of release 1.1, which may differ from it.
RELEASE_1_2_ECO_DIR = build/metal_eco/$(basename $(notdir $(RELEASE_ECO)))
rebuild-1.2: release-sources archived-base $(ARCHIVE_BUILD)/1.2/final.def
	mkdir -p $(RELEASES_TREE)/build && touch $(REBUILD_MARK)
	$(RELEASE_MAKE) synth $(RELEASE_1_2_ECO_DIR)/eco.def PART=1.2 ECO=$(RELEASE_ECO) ECO_BASE_DIR=$(abspath $(ECO_BASE_ARCHIVED))
	$(call host_beside_stamps,$(RELEASES_TREE)/build/stamps,$(REBUILD_MARK))
	$(call check_release_sums,build/synth/)
	$(call compare_release,1.2,$(RELEASES_TREE)/$(RELEASE_1_2_ECO_DIR),--stage final.def=$(RELEASES_TREE)/$(RELEASE_1_2_ECO_DIR)/eco.def)

# Releases 3.0 and 2.1 from the commit that signed them off (RELEASE_3_0_COMMIT), unpacked into a tree of
# their own (RELEASES_3_0_TREE): release 3.0 with that tree's default part, release 2.1 with PART=2.1. Each
# rebuild compares its stage DEFs with the archive's.
RELEASE_3_0_COMMIT := c42238b789a120e0d7e1fd264df2f07cebe2926d
RELEASES_3_0_TREE ?= $(abspath ..)/cme-release-3.0
RELEASE_3_0_MAKE = cd $(RELEASES_3_0_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u FLOW_SETTINGS \
	-u CORE_PERIOD_PS make --no-print-directory

.PHONY: release-3.0-sources rebuild-3.0 rebuild-2.1 signoff-3.0 signoff-2.1
release-3.0-sources:
	if test "$$(cat $(RELEASES_3_0_TREE)/.commit 2>/dev/null)" != $(RELEASE_3_0_COMMIT); then \
		git cat-file -e $(RELEASE_3_0_COMMIT)^{commit} || { echo "the clone does not hold commit $(RELEASE_3_0_COMMIT)"; exit 1; }; \
		rm -rf $(RELEASES_3_0_TREE) && mkdir -p $(RELEASES_3_0_TREE); \
		git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(RELEASES_3_0_TREE); \
		echo $(RELEASE_3_0_COMMIT) > $(RELEASES_3_0_TREE)/.commit; \
	fi

rebuild-3.0: release-3.0-sources $(ARCHIVE_BUILD)/3.0/final.def
	$(RELEASE_3_0_MAKE) layout PART=3.0
	$(call compare_release,3.0,$(RELEASES_3_0_TREE)/build/r30/flow)

rebuild-2.1: release-3.0-sources $(ARCHIVE_BUILD)/2.1/final.def
	$(RELEASE_3_0_MAKE) layout PART=2.1
	$(call compare_release,2.1,$(RELEASES_3_0_TREE)/build/r21/flow)

# release 3.1 from this tree's sources
.PHONY: rebuild-3.1
rebuild-3.1: $(ARCHIVE_BUILD)/3.1/final.def
	$(MAKE) --no-print-directory layout
	$(call compare_release,3.1,$(BUILD)/r31/flow)

signoff-3.0: release-3.0-sources
	$(RELEASE_3_0_MAKE) signoff PART=3.0

signoff-2.1: release-3.0-sources
	$(RELEASE_3_0_MAKE) signoff PART=2.1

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

# The comparison must pass on release 2.0's archived final.def and fail on a copy with one M2 via moved, and
# on one with a cell moved, naming the section, net or cell and layer, on a missing stage DEF and on an
# archived file that is not the signed-off one.
COMPARE_BAD := $(ARCHIVE_BUILD)/compare_bad
compare-def-fails: $(ARCHIVE_BUILD)/2.0/final.def
	rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)/empty
	grep '  2\.0/final\.def$$' $(ARCHIVE)/stages.sha256 > $(COMPARE_BAD)/final.sha256
	python3 scripts/compare_def.py 2.0 --sums $(COMPARE_BAD)/final.sha256 --archived $< --folder $(<D) | tee $(COMPARE_BAD)/same.txt
	tail -1 $(COMPARE_BAD)/same.txt | grep -q '^release 2.0: equal$$'
	for kind in via cell; do \
		python3 tests/cases/def_moved.py $< $(COMPARE_BAD)/$$kind.def $$kind; \
		if python3 scripts/compare_def.py 2.0 --sums $(COMPARE_BAD)/final.sha256 --archived $< --folder $(COMPARE_BAD) \
				--stage final.def=$(COMPARE_BAD)/$$kind.def > $(COMPARE_BAD)/$$kind.txt; then \
			cat $(COMPARE_BAD)/$$kind.txt; echo "the layout with a $$kind moved passed"; exit 1; \
		fi; \
		cat $(COMPARE_BAD)/$$kind.txt; \
	done
	grep -q '^release 2.0: final.def differs in 2 lines' $(COMPARE_BAD)/via.txt \
		&& grep -q '^first difference: line [0-9]* (signed off), section NETS, .*, layer M2: NEW M2 ' $(COMPARE_BAD)/via.txt \
		&& grep -q '^first difference: line [0-9]* (signed off), section COMPONENTS, ' $(COMPARE_BAD)/cell.txt \
		|| { echo "a moved via or cell was not located"; exit 1; }
	! python3 scripts/compare_def.py 2.0 --sums $(ARCHIVE)/stages.sha256 --archived $< --folder $(COMPARE_BAD)/empty \
		> $(COMPARE_BAD)/missing.txt
	! python3 scripts/compare_def.py 2.0 --sums $(COMPARE_BAD)/final.sha256 --archived $(COMPARE_BAD)/via.def \
		--folder $(<D) > $(COMPARE_BAD)/not_signed.txt
	grep -q '^DEF COMPARE FAIL: release 2.0: no rebuilt .*/floorplan.def' $(COMPARE_BAD)/missing.txt \
		&& grep -q '^DEF COMPARE FAIL: release 2.0: the archived .* is not the signed-off final.def' $(COMPARE_BAD)/not_signed.txt \
		|| { cat $(COMPARE_BAD)/missing.txt $(COMPARE_BAD)/not_signed.txt; echo "a missing stage or a changed archive was not refused"; exit 1; }
	cat $(COMPARE_BAD)/missing.txt $(COMPARE_BAD)/not_signed.txt
	rm -f $(COMPARE_BAD)/*.def
	echo "the comparison failed on a moved via, a moved cell, a missing stage DEF and a changed archive"
