# ==============================================================================
# sources.mk  Patched sources of the derivative without a lock
# ==============================================================================

# Read after the Makefile, so that this recipe replaces its own
$(U480_SOURCES)/stamp:
	rm -rf $(U480_SOURCES)
	mkdir -p $(U480_SOURCES)
	git ls-files -z rtl model tb | xargs -0 cp --parents -t $(U480_SOURCES)
	patch -p1 --fuzz=0 -d $(U480_SOURCES) --no-backup-if-mismatch < $(U480_PATCH)
	for file in $(U480_OWN); do \
	    case $$file in *_bind.sv) cp $$file $(U480_SOURCES)/tb/ ;; *) cp $$file $(U480_SOURCES)/rtl/ ;; esac; \
	done
	python3 -c "import json, pathlib, sys; design = json.load(open('$(U480_DESIGN)')); \
	    missing = [path for path in design['files'] + design['bench']['files'] + [design['model']] \
	               if not pathlib.Path(path).is_file()]; \
	    sys.exit('ulsc_480-sources: missing ' + ' '.join(missing) if missing else 0)"
	touch $@
