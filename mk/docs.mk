DOCS_BUILD := $(BUILD)/docs
DOCS := $(sort $(wildcard doc/*.rst doc/gen/*.rst))

.PHONY: docs-check docs

# every document must parse without a warning, and each one is rendered to html
docs-check:
	@test -n "$(DOCS)" || { echo "docs-check: no documents found"; exit 1; }
	@mkdir -p $(DOCS_BUILD)
	@failed=0; for document in $(DOCS); do \
	  name=$$(echo $$document | sed 's|^doc/||; s|/|_|g; s|\.rst$$||'); \
	  $(PYTHON) -m docutils --halt=warning --report=warning $$document $(DOCS_BUILD)/$$name.html \
	    || { echo "docs-check: $$document does not parse"; failed=1; }; \
	done; exit $$failed
	@echo "docs-check: $(words $(DOCS)) documents parse"

docs: docs-check
