DOCS_BUILD := $(BUILD)/docs
DOCS := $(sort $(wildcard doc/*.rst doc/gen/*.rst))
DOCS_REQUIRED := doc/index.rst doc/user_guide.rst doc/release_notes.rst

.PHONY: docs-check docs

# every document must parse without a warning and is rendered to html, and every written one is in the index
docs-check:
	@test -n "$(DOCS)" || { echo "docs-check: no documents found"; exit 1; }
	@mkdir -p $(DOCS_BUILD)
	@failed=0; for document in $(DOCS); do \
	  name=$$(echo $$document | sed 's|^doc/||; s|/|_|g; s|\.rst$$||'); \
	  $(PYTHON) -m docutils --halt=warning --report=warning $$document $(DOCS_BUILD)/$$name.html \
	    || { echo "docs-check: $$document does not parse"; failed=1; }; \
	done; exit $$failed
	@for document in $(DOCS_REQUIRED); do test -f $$document || { echo "docs-check: $$document is missing"; exit 1; }; done
	@failed=0; for document in $(filter-out doc/index.rst,$(wildcard doc/*.rst)); do \
	  title=$$(head -n 1 $$document); \
	  grep -qE "^   $$title( |$$)" doc/index.rst || { echo "docs-check: $$document ($$title) is not in the index"; failed=1; }; \
	done; exit $$failed
	@echo "docs-check: $(words $(DOCS)) documents parse"

docs: docs-check
