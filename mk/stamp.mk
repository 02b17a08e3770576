# $(eval $(call content_stamp,STAMP,FILES,WORDS)) writes STAMP with the checksum of each
# file and the words. A target that depends on STAMP is remade only when these change,
# since STAMP keeps its date while its content stays the same.

.PHONY: stamp-force

define content_stamp
$(1): $(2) stamp-force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.next
	@echo '$(3)' >> $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next; else mv -f $$@.next $$@; fi
endef
