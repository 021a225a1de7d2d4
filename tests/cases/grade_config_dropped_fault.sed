/^patch = "tests\/cases\/revision_two.patch"$/,/^fails = "bench"$/d
