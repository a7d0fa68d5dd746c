# Coverage exclusions, each with its reason

[[coverage.exclude]]
module = "calendar"
text = ["else if (cfg_calendar_length > 11'd1024)"]
reason = "The CALENDAR_LENGTH register stores a written value clamped to 1 to 1024, so the calendar never sees a length above 1024."

[[coverage.exclude]]
module = "link_receiver"
text = ["if (credit_limit == 7'd0)", "else if (credit_limit > 7'd64)"]
reason = "The limit arrives from the held copy of the CREDIT_LIMIT register, which takes only the stored value, clamped to 1 to 64, or 64 at a core reset, and changes at most once in seven core cycles, so with every reset at least as long as its minimum in Interface (Resets) the link side never loads a word in motion and never sees a limit of 0 or above 64. A core reset shorter than its minimum inside a link reset can still give a mixed load (Design review, Credit limit fix for release 1.2, L4), and the bench drives no such reset."

[[coverage.exclude]]
module = "lane"
text = ["if (full_raise) begin"]
reason = "Grants never decrease, and an allowance above the tracked grant comes only from a head allowance, which sets the edge bound with it, so a full allowance always raises the allowance or ends a bound and the hold arm of this guard cannot be taken."
