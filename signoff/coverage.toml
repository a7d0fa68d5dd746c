# Coverage exclusions, each with its reason

[[coverage.exclude]]
module = "calendar"
text = ["else if (cfg_calendar_length > 11'd1024)"]
reason = "The CALENDAR_LENGTH register stores a written value clamped to 1 to 1024, so the calendar never sees a length above 1024."

[[coverage.exclude]]
module = "link_receiver"
text = ["if (credit_limit == 7'd0)", "else if (credit_limit > 7'd64)"]
reason = "The limit arrives from the CREDIT_LIMIT register, which resets to 64 and stores a written value clamped to 1 to 64. In release 1.1 a limit of 0 or above 64 reaches the link side only as a mixed load of a write just before a core reset, which zero-delay simulation cannot produce (Design review, Limit write before a core reset)."

[[coverage.exclude]]
module = "lane"
text = ["if (!allow_valid || !tracked_lead[TIME_BITS-1]) begin"]
reason = "Grants never decrease and a head allowance is never above the grant tracked with it, so a full allowance is never below the allowance held and the hold arm of this guard cannot be taken."
