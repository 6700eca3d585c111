# Content stamps
#
# A stage depends on a stamp that is rewritten only when the hash of its
# inputs changes, so a fresh checkout with new file dates rebuilds nothing
# whose content is unchanged. Use: $(eval $(call content_stamp,NAME,FILES))
# and depend on $(BUILD)/stamps/NAME.sha.

define content_stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "stamp $(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:
