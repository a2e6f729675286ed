from model import arith

# RELEASES
# Release 1.3 adds the register CHI2_CUT (0x0034) and result flag 4, and raises CAPABILITY's version to 2.
# A configuration that names no release is release 1.2's.
RELEASES = {
    "1.2": {"version": 1, "chi2_cut": False},
    "1.3": {"version": 2, "chi2_cut": True},
}
FROZEN = "1.2"
CONTEXTS = 8


def release_of(config):
    name = config.get("release", FROZEN)
    if name not in RELEASES:
        raise ValueError(f"no release {name}, only {', '.join(RELEASES)}")
    return name


def capability(config, lanes):
    """CAPABILITY as the slave reads it: lanes in [3:0], contexts in [7:4], version in [15:8]."""
    return RELEASES[release_of(config)]["version"] << 8 | CONTEXTS << 4 | lanes


def chi2_flagged(config, chi2):
    """Result flag 4: the chi-square above CHI2_CUT, in a release that has the register."""
    name = release_of(config)
    if not RELEASES[name]["chi2_cut"]:
        if "chi2_cut" in config:
            raise ValueError(f"release {name} has no register CHI2_CUT")
        return False
    return arith.over_cut(chi2, config.get("chi2_cut", arith.CHI2_CUT_RESET))
