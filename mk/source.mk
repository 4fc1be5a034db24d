# Sources of release 1.2, which every level of the build reads: the frozen
# RTL, model, bench and vectors, with release 1.1's patches in eco/ and then
# release 1.2's in eco/release_1.2/, applied to a copy in build/src. The copy
# is made again only when the content of the sources or of a patch changes.

SRC := build/src
SRC_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/release_1.2/*.patch))

.PHONY: source

source:
	@hash=$$(find rtl model tb tests $(SRC_PATCHES) -type f | sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ -d $(SRC)/rtl ] && [ "$$hash" = "$$(cat $(SRC).hash 2>/dev/null)" ]; then \
	  echo "source: sources and patches unchanged"; \
	else \
	  rm -rf $(SRC) $(SRC).hash; \
	  mkdir -p $(SRC); \
	  cp -r rtl model tb tests $(SRC)/; \
	  for patch in $(SRC_PATCHES); do \
	    echo "source: applying $$patch"; \
	    patch -p1 -s -d $(SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done; \
	  echo $$hash > $(SRC).hash; \
	fi
